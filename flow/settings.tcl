# ============================================================================
# settings.tcl    Layout settings, by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design and paths
# ----------------------------------------------------------------------------

set design_name     harmonium_tsb
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set results_dir     [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set thread_count    [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Setup is placed against the slow corner only.
set corner            SS
set vt_library_names  {RVT LVT SLVT}

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# SRAM masters and their roles in the floorplan
set hold_buffer_master   fakeram_256x128
set egress_list_master   fakeram7_256x32
set stream_table_master  fakeregfile_128x64
set stream_list_master   fakeram_256x64
set macro_masters        [list $hold_buffer_master $egress_list_master \
                              $stream_table_master $stream_list_master]

# Clock tree, repair and sign-off views time both modes at both corners.
set timing_corners    {SS FF}
#                     mode        SDC variable     default
set timing_modes {
                      func        SDC_FILE         constraints/func.sdc
                      scan_shift  SHIFT_SDC_FILE   constraints/scan_shift.sdc
}

# Test controls as each mode's constraints hold them
#                     mode        ports
set test_cases {
                      func        {scan_en 0}
                      scan_shift  {scan_en 1}
}

# Warnings that reading constraints into scenes may give and that name no
# fault of the constraints: the fast SIMPLE library lacks some arcs of the
# slow one (STA-1122), and a command without a scene takes the first of its
# mode (STA-1556).
set scene_messages    {STA-1122 STA-1556}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name           asap7sc7p5t
set row_height          0.270
set site_width          0.054

# Start utilization counts scan flops, macros and the planned spare groups
# over the core. With an empty core_size the floorplan derives the core from
# the netlist, and a netlist that is final has its size fixed here, held to
# the target within the margin. The repaired RTL of release 1.4 would need a
# die of 476.82 x 118.53 um (56,517 um2) at 52%, over the locked limit of
# 55,432 um2, so its core is fixed at the size derived at 52.5%, the lowest
# value whose die fits the limit (52.8% start utilization).
set start_utilization   0.52
set utilization_margin  0.02
set core_aspect         4.0
set core_size           {463.860 113.670}

# Margin between core and die. It is a multiple of the row height, of the
# site width and of the M4 pitch, so that macros placed on that grid keep
# their M4 pins on track.
set die_margin          2.160
set macro_grid          2.160

# West strip for the register and time-of-day logic, mirrored as a free
# strip on the east edge so that the centre cluster lands under clk_core.
# The east strip holds no cell, yet it keeps the clock root at the middle of
# the tree: with its width given to the pair channels the centre cluster lay
# 10 um east of clk_core and the tree drew 0.15 mW more at full load than
# on the mirrored floorplan with the same spares (run 027).
set edge_strip          20.0
set east_strip          20.0
set west_strip_clocks   {clk_reg clk_tod}

# Space between neighbouring groups of macros. Rows narrower than 14 um get
# no tap, so every gap beside a macro is either zero or wider than that.
set group_gap           18.0
set min_row_piece       14.0

# Channel between the macros of the centre cluster. At 20 um the logic at
# the egress gate list pins spilled over the stack into the group gap, and
# its wires overflowed M6, the only east-west layer over the stack. The wider
# channel takes 2.16 um from each pair channel.
set centre_channel      28.64

# Row keep-out around every macro
set macro_halo          1.080

# Space between the two macros of a stack in the centre cluster
set stack_gap           2.160

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set north_south_layers  {M5 M7}
set west_layers         {M4 M6}
set pin_corner_space    4.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS

# M5 straps run at half the platform's usual pitch. At 5.4 um the rows of
# the crowded centre channel dropped 3% of the supply before any clock tree.
#                       layer  width  spacing  pitch  offset
set rail_straps {
                        M1     0.018  {}       0.54   0
                        M2     0.018  {}       0.54   0
}
set core_straps {
                        M5     0.120  0.072    2.70   0.300
                        M6     0.288  0.096    5.40   0.513
                        M7     0.544  0.448    10.80  1.080
                        M8     1.600  1.600    21.60  2.160
                        M9     1.600  1.600    21.60  4.320
}

# Straps over each SRAM on its M4 supply bars
set sram_straps {
                        M5     0.120  0.072    2.16   0.540
}

# Via cut pitches that the deck accepts above M6
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
set upper_layer_rc {
                        M8     8.4e-3
                        M9     8.9e-3
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set supply_pin_layers   {M8 M9}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density       0.60
set place_seed          1

# The timing-driven placer buffers and sizes as it spreads the cells. Kept,
# its repairs took 605 um2 on the 1.2 netlist; left to the repair of the
# legal placement, the placed cells came out 145 um2 smaller with 13 ps more
# setup slack (run 021). 0 keeps none of them.
set place_keep_repair   0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out

#                       clock     chains
set scan_domains {
                        clk_core  {0 17}
                        clk_reg   {18 18}
                        clk_tod   {19 19}
}
set scan_chain_limit    1500

# Scan mux for flops that have no scan twin (the reset synchronizers)
set scan_mux_master     AO22x1_ASAP7_75t_R
set scan_inverter       INVx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group serves a metal fix of a few gates: a condition changed or added,
# a select, an inversion or a drive, and two bits of state. The gates are
# RVT, as nine in ten logic cells are. NOR2xp33 is barred from the design,
# so the NOR2 is the xp67 cell.
#                       kind   master                  count
set spare_mix {
                        inv    INVx2_ASAP7_75t_R       2
                        buf    BUFx2_ASAP7_75t_R       1
                        nand   NAND2xp5_ASAP7_75t_R    2
                        nor    NOR2xp67_ASAP7_75t_R    2
                        aoi    AOI22xp5_ASAP7_75t_R    1
                        oai    OAI22xp5_ASAP7_75t_R    1
                        xor    XOR2xp5_ASAP7_75t_R     1
                        ao     AO22x1_ASAP7_75t_R      1
                        flop   SDFHx1_ASAP7_75t_R      2
                        tiehi  TIEHIx1_ASAP7_75t_R     1
                        tielo  TIELOx1_ASAP7_75t_R     1
}
set spare_tie_high      TIEHIx1_ASAP7_75t_R
set spare_tie_low       TIELOx1_ASAP7_75t_R

# Inputs tied high keep a NOR or OAI output low; all others are tied low.
set spare_high_kinds    {nor oai}

# Groups planned in the outline, and the gates that hold the spare flops of
# each clock. The clk_core spare flops sit below gates that clock only in
# reset and shift, since 224 of them on the free clock would take about
# 0.1 mW at every load. The strip's spare flops stay on clk_reg and clk_tod
# themselves: at 100 and 156 MHz their clock pins take about 1 uW together,
# and a gate there left clk_tod at 89 ps of skew at the tree stage.
set spare_groups_planned 112
set spare_gate_master   ICGx1_ASAP7_75t_R
#                       clock     enable: second reset stage, QN active high
set spare_gate_enables {
                        clk_core  u_core_reset_sync.stage2$_DFF_PN0_
}
set spare_clock_gates {
                        clk_core  4
}

# Every standard cell lies within the reach of a group's centre, and every
# cell of the control units within the closer control reach. The planner
# works 2 um inside the targets of 30 um, for the cells' own width. The grid
# is staggered, a point on every other crossing, so its pitch is its own
# reach in open rows; at 22 um the snap to a free site keeps within 28.
set spare_reach         28.0
set spare_control_reach 18.0
set spare_grid_pitch    22.0
set spare_snap_reach    8.0
set spare_candidate_step 1.08
# Control units by their flops; the 512-bit slices and the 80-bit time
# words of the filter are datapath and take the ordinary reach.
set spare_control_flops {u_tx_walker.* u_rx_walker.* u_reg_bank.* u_reg_port.* u_tod_port.*
                         u_time_servo.* u_transmit_path.u_gate_scheduler.* u_rx_filter.*}
set spare_datapath_flops {*payload* *_data\[* *sync_t* *_time\[*}

# Groups keep off gcells that the placement, routed without spares, uses
# beyond this share, and off the pin side of the egress stack.
set spare_congestion_limit 0.90
set spare_pin_side_depth   12.0

# ----------------------------------------------------------------------------
# Detailed placement and repair
# ----------------------------------------------------------------------------

# Repairs keep off the narrow cells that crowd pin access, and never add flops
# or clock gates of their own.
set dont_use_cells      {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set max_displacement    {20 10}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, rather than the
# platform's average of all layers.
set clock_wire_layer    M5
# Behind the clock gates every branch has one more level, so the tree gets
# larger buffers and fuller leaf clusters. On the gated netlist of run 010
# these took the latest clk_core flop at CTS from 369 to 338 ps; a tighter
# skew bound or a larger gate cell made it later.
set clock_buffers       {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The trunk and the root of each gated net are SLVT, and the leaf clusters
# are driven by BUFx8 in LVT. On the 1.1 placement this took the latest
# clk_core flop at CTS from 344 to 302 ps with about as many clock cells of
# the same area (run 021). SLVT leaves would add to the clock power, which
# the leaves take most of. A BUFx12 root under each clock gate was tried
# for its half input load, and made the 1.2 tree 14 ps later (run 021).
set clock_root_buffer   BUFx16f_ASAP7_75t_SL
set clock_tree_buffer   BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer   BUFx8_ASAP7_75t_L
# Leaf clusters of up to 40 sinks within 50 um. From the 1.2 placement
# (detail_place of commit a3aa8a6) they took the leaf buffers from 2,416 to
# 1,878 and the tree at CTS from 311.8 to 286.3 ps of insertion and from
# 58.2 to 37.1 ps of skew at SS (33.4 ps at FF); 60 within 60 um gave 1,825
# leaves but 24 more trunk buffers and a later tree.
set clock_cluster_size  40
set clock_cluster_span  50
set clock_max_skew      40
set clock_insertion     350
set clock_skew          80

# Intentional offsets, in ps against the mean arrival at the plain flops of
# clk_core, planned at both corners. Each group is left off the tree, hung on
# taps of its own afterwards and built for its SS value. The FF values are
# the SS ones times 0.58, the ratio that the first full pass measured.
#                       group  SS     FF     tolerance
set clock_offsets {
                        O1     -70    -41    20
                        O2     -50    -29    20
}
set offset_limit        150
set o2_registers        {u_time_servo.time_count* u_time_servo.rate_trim*}
set offset_buffer       BUFx4_ASAP7_75t_L
# Sinks per tap, by group. O1 gives each SRAM clock pin a tap of its own:
# with the stream table's read and write clocks on one tap, every driver that
# met the clock pin slew bound took them past the O1 window (run 029).
set offset_cluster_size {O1 1 O2 16}
set offset_cluster_span 20.0
set offset_tap_reach    100.0
set offset_step         3.0
set offset_rounds       3
set offset_passes       4
set offset_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                         BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                         BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Repair behind the clock tree
# ----------------------------------------------------------------------------

set slew_margin         10
set cap_margin          10
set setup_margin        10
# Hold margin of the repairs, in ps. On the layout of run 022 sign-off read
# hold at FF on the register-to-register paths at 18.3 ps (D) and 15.5 ps
# (SI) or more, where this flow read 13.5 ps before its last repair; that
# repair (margin 15) added 2,406 delay cells for 1.9 ps, and the one after
# global routing 1,912 more. The port inputs read 15 ps worse at sign-off
# than here, because the port budgets took their reference register from
# arrivals without wires; the repair stages now take it again once the
# parasitics are in (reread_constraints), which brought the flow within
# 3 ps of sign-off on those inputs.
set hold_margin         10
set recover_power_percent 100
set hold_cells          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 10
set hold_area_limit     10.0
set slvt_share_limit    25.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment    0.25

# M6 carries no cell pins, and over the SRAM pillars it is the only east-west
# layer, since the SRAMs block M1 to M4. The reserve for pin access that the
# adjustment stands for is therefore smaller there. On the gated netlist this
# took the first routes from 100 gcell edges over capacity to 2 (run 012).
# M4 carries no cell pins either. After the latency change of run 015 the
# repaired routes ended 8 edges over, on M2 and M4 in the north band above
# the SRAMs (x 128 to 205 um); with M4 at 0.20 the first routes ended at 0.
#                       layer  adjustment
# On the 2.7% smaller die of release 1.2 the first routes ended 16 edges
# over by one track each, all at x 200 to 210 um beside the egress stack on
# M6 and M4, and at 0.15 on M4 the repaired routes kept one M4 edge over in
# the south band (run 021). Both give up half their reserve again. On the
# 1.3 floorplan the repaired routes ended 9 edges over by one track each,
# all on M6 and M7 over the pillars' pin edges and the egress stack, where
# the routes without spares already had 8 (run 026). M6 gives up the rest
# of its reserve there, since it carries no pins.
set layer_adjustments {
                        M6     0.0
                        M4     0.10
}

# A congested placement stops at its first routes beyond a few edges over
# capacity, and detailed routing starts only with every gcell edge within its
# adjusted capacity.
set first_route_allowance 4
set overflow_allowance  0
set congestion_rounds   100
set route_iterations    64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill of every threshold flavour, since a gap takes the flavour of its
# neighbours.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
