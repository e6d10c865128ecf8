run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,cells,record
001,91f27e0,synthesis,2.0,0.0,,,,14295,94945,001_first_synthesis.rst
002,b9696b1,detail_place,19.5,0.0,,,,17046,106719,002_placement.rst
