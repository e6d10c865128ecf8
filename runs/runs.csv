run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,cells,record
001,91f27e0,synthesis,2.0,0.0,,,,14295,94945,001_first_synthesis.rst
002,b9696b1,detail_place,19.5,0.0,,,,17046,106719,002_placement.rst
003,d43dde4,global_route,22.2,0.0,7.2,169,2,17089,112619,003_first_route.rst
004,b9696b1,signoff_slack,-469.0,-750800.0,-6.4,80,0,17602,112873,004_full_flow.rst
005,d86a048,signoff,-151.1,-167900.0,14.0,125,0,17820,115872,005_full_signoff.rst
006,d90caba,signoff_slack,77.4,0.0,12.7,428,0,17693,115666,006_reset_fix_route.rst
008,3527142,signoff,34.0,0.0,1.3,428,0,17624,115079,008_full_signoff.rst
009,79bc20e,signoff,36.6,0.0,11.7,428,0,17813,118348,009_eco_signoff.rst
011,31ea8b3,global_route,-5.7,-5.7,-4.7,50,,17498,112554,011_centre_congestion.rst
012,de6d0c6,signoff,55.7,0.0,14.3,3,0,15884,95074,012_gated_signoff.rst
013,6275b94,signoff,55.7,0.0,14.3,3,0,15884,95074,013_signoff_pass.rst
014,4dac374,signoff,55.7,0.0,14.3,3,0,15884,95074,014_length_fifo_signoff.rst
015,991c5f8,signoff,45.5,0.0,5.6,0,0,15913,95858,015_release.rst
016,71ca748,timing study,,,5.6,,,,,016_port_hold_correlation.rst
017,f7e05f3,eco final,38.2,0.0,5.6,0,0,,95955,017_eco_trials.rst
018,db14478,signoff (ECO),45.5,0.0,5.6,0,0,15925,95959,018_release_1_1.rst
019,c3b0b10,signoff (1.0),45.5,0.0,5.6,0,0,15913,95858,019_release_1_1.rst
019,c3b0b10,signoff (ECO),45.5,0.0,5.6,0,0,15925,95959,019_release_1_1.rst
020,c3b0b10,baseline rebuild (ECO final),45.5,0.0,5.6,0,0,15925,95959,020_baseline_1_1.rst
021,06af2e3,trial C (ECO final),17.7,0.0,15.6,0,0,14829,92874,021_recovery_trials.rst
022,9df95d4,signoff,26.3,0.0,5.0,0,0,14829,92890,022_release_1_2.rst
023,d1d0d25,trial H (sign-off slack),54.7,0.0,9.0,0,0,14571,87653,023_recovery_trials_2.rst
024,4d2af65,signoff,34.3,0.0,15.6,0,0,14885,93270,024_chain_ends.rst
025,e02936c,signoff,54.7,0.0,9.0,0,0,14571,87653,025_release_1_2.rst
026,d914897,trial (sign-off slack),61.7,0.0,8.6,0,0,14824,89978,026_spare_trials.rst
027,d914897,signoff,61.7,0.0,8.6,0,0,14824,89978,027_release_1_3.rst
028,d048aa6,signoff,46.8,0.0,8.4,0,0,14732,89759,028_release_1_3.rst
029,eb2b41c,signoff,38.0,0.0,9.0,0,0,15926,98454,029_release_1_4.rst
030,2e9aeca,signoff,42.1,0.0,10.3,0,0,15842,97552,030_release_1_4.rst
031,b5c4dbd,signoff,38.1,0.0,9.4,0,0,16117,100560,031_release_1_5.rst
032,ca8193e,signoff,42.5,0.0,9.4,0,0,16382,101880,032_release_1_6.rst
033,0eb9cc9,trial (sign-off slack),42.9,0.0,8.6,0,0,,,033_gate_leaf_tree.rst
034,32d223c,signoff,29.8,0.0,8.2,0,0,16496,103700,034_release_1_7.rst
035,844f795,signoff,40.1,0.0,9.2,0,0,16359,101400,035_release_1_8.rst
036,2de36bd,signoff,39.4,0.0,9.8,0,0,16439,102062,036_release_1_9.rst
