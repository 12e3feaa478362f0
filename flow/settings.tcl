# FLOORPLAN
set CORE_UTILIZATION   45.0        ;# cells, taps and macros over the core, percent
set CORE_ASPECT        2.0         ;# width over height, long side north
# The outline was fixed at RTL freeze from the measured area, at 45% utilization. It stays
# for the top level whatever later synthesis settings do to the cell area.
set CORE_SIZE          {3610.08 1806.08}
set DIE_MARGIN_X       20.24       ;# 44 sites
set DIE_MARGIN_Y       19.04       ;# 7 rows
set SITE               unithd
set NORTH_BAND         200.0       ;# macro-free band along the north edge
set BANK_CHANNEL       200.0       ;# rotator channel between the bank rows
set LANE_CHANNEL       60.0        ;# between L0 and L1, and L2 and L3, for the clock
set MACRO_GAP          60.0        ;# least channel between any two macros
set BANK_GAP           120.0       ;# between the bank columns, for the buses to the north band
set MACRO_HALO         6.0         ;# rows cut back around each macro
set GCELL_PITCH        6.9         ;# global route grid, 15 met2 tracks
set MACRO_TOP_OFFSET   0.8         ;# macro top edge above a grid line
set SOFT_BLOCK_EAST    1           ;# east third of the north band, revision A
set WRITER_DEPTH       300.0       ;# tile writer region under the lower banks
set LANE_REGIONS       0           ;# lanes held beside their SRAMs, off because the strips overflowed

# Orientation of each SRAM by role, port 1 toward its reader
set MACRO_ORIENT {L0 R0 L1 R0 L2 MY L3 MY B0 MX B1 R180 B2 R0 B3 MY}

# PINS
set PIN_LAYER_NORTH    met2
set PIN_LAYER_WEST     met3
set PIN_DEPTH          2.0

# TAPS
set TAP_CELL           sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE       14

# POWER GRID
set POWER_NET          VPWR
set GROUND_NET         VGND
set RAIL_WIDTH         0.48
set STRAP4_WIDTH       1.6
set STRAP4_PITCH       80.96       ;# 88 met4 tracks, a pair of straps
set STRAP5_WIDTH       3.2
set STRAP5_PITCH       54.4        ;# 16 met5 tracks, a pair of straps

# SCAN
set SCAN_CHAINS        8
set SCAN_ENABLE        scan_en
set SCAN_PORT_BUFFER   sky130_fd_sc_hd__buf_2
set SCAN_TREE_BUFFER   sky130_fd_sc_hd__buf_8
set SCAN_LEAF_BUFFER   sky130_fd_sc_hd__buf_4
set SCAN_LEAF_FANOUT   32          ;# scan enable pins per leaf buffer
set SCAN_TREE_FANOUT   12          ;# buffers per buffer above the leaves
set SCAN_BUFFER_SIZES  {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set SCAN_ENABLE_SLEW   0.45        ;# ns at ss on placement estimates, under the repair target for the wires to come
set SCAN_NOT_LAST      {*u_reset_sync.stage?0?*}
set SCAN_MAP {
    dfxtp  sdfxtp
    dfrtp  sdfrtp
    dfstp  sdfstp
    dfxbp  sdfxbp
    dfrbp  sdfrbp
    dfbbp  sdfbbp
    dfsbp  sdfsbp
    dfrtn  sdfrtn
    dfbbn  sdfbbn
    edfxbp sedfxbp
    edfxtp sedfxtp
}

# PLACEMENT
set SIGNAL_LAYERS      met1-met4
set CLOCK_LAYERS       met3-met4
set PLACE_DENSITY      0.50
set PLACE_SEED         1
set DONT_USE           {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}   ;# and2_0 breaks npc.2 beside its neighbours
set PLACE_PADDING      {sky130_fd_sc_hd__conb_1 1}
set PORT_BUFFER_INPUT  sky130_fd_sc_hd__buf_2
set PORT_BUFFER_OUTPUT sky130_fd_sc_hd__buf_4

# SPARE CELLS
# Groups cover the registers after global placement, closer where the control
# logic sits. Radii are 50 um inside the 250 um goal, for legalization.
set SPARE_PREFIX         spare
set SPARE_CONTROL_UNITS  {u_ingress.* u_input_skid.* u_output_skid.* u_band_placer.* flag_* u_reset_sync.*}
set SPARE_CONTROL_BITS   4           ;# registers of narrower buses count as control
set SPARE_RADIUS_CONTROL 140.0       ;# um, Manhattan
set SPARE_RADIUS_DATA    200.0
set SPARE_GOAL           250.0       ;# every register within this of a group centre
set SPARE_SHARE          3.0         ;# percent of the function's standard cells
set SPARE_ROW_WIDTH      24.0        ;# um of cells per row within a group
set SPARE_TIE            sky130_fd_sc_hd__conb_1
set SPARE_DIODE          sky130_fd_sc_hd__diode_2
set SPARE_CONTROL_GROUP {
    sky130_fd_sc_hd__inv_2         2
    sky130_fd_sc_hd__nand2_2       2
    sky130_fd_sc_hd__nor2_2        2
    sky130_fd_sc_hd__a21oi_2       1
    sky130_fd_sc_hd__o21ai_2       1
    sky130_fd_sc_hd__mux2_2        1
    sky130_fd_sc_hd__xor2_2        1
    sky130_fd_sc_hd__buf_4         1
    sky130_fd_sc_hd__dlygate4sd3_1 1
    sky130_fd_sc_hd__diode_2       2
}
set SPARE_DATA_GROUP {
    sky130_fd_sc_hd__inv_2         1
    sky130_fd_sc_hd__nand2_2       1
    sky130_fd_sc_hd__nor2_2        1
    sky130_fd_sc_hd__a21oi_2       1
    sky130_fd_sc_hd__o21ai_2       1
    sky130_fd_sc_hd__mux2_2        1
    sky130_fd_sc_hd__xor2_2        1
    sky130_fd_sc_hd__buf_4         1
    sky130_fd_sc_hd__dlygate4sd3_1 1
    sky130_fd_sc_hd__diode_2       1
}

# CLOCK TREE
set CLOCK_PREFIX       clock
set RTL_GATES          {*.u_cell}  ;# the RTL's clock gates; synthesis's own are sinks of the tree
set CLOCK_BUFFER       sky130_fd_sc_hd__clkbuf_16
set CLOCK_INVERTER     sky130_fd_sc_hd__clkinv_16
set TRUNK_INVERTERS    3           ;# from the pin, each driving an equal piece of the way to the centre
set BRANCH_BUFFERS     0           ;# at the centre, ahead of the branch inverters
set BRANCH_INVERTERS   1           ;# the same count on every branch
set WEST_BRANCH_AFTER  2           ;# trunk inverters ahead of the west lane branches
set GATE_COPIES        5           ;# clusters of a lane's gated registers, one gate copy each
set OTHER_GATE_COPIES  3           ;# the same for the rotator's read gate
set TAP_COPIES         3           ;# clusters of a lane tap's free sinks, one tap buffer each
set SHARED_TAP_COPIES  3           ;# the same for the cluster and band taps
set GATE_TAP_COPIES    3           ;# clusters of the synthesis gates of each tap, one tap buffer each
set TAP_CLEARANCE      12.0        ;# tap and branch buffers kept this far from a macro
set CTS_MAX_SKEW       0.15        ;# below the taps, at ss
set CTS_MAX_SLEW       0.18        ;# at register clock pins, at ss, so that tt stays under 150 ps
set CTS_BUFFERS        {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set TRUNK_RULE_LAYERS  met3:met4
set DELAY_BUFFER       sky130_fd_sc_hd__clkbuf_2
set DELAY_STEP         0.20        ;# ns a delay buffer adds in front of a tap, at ss
# Balance trim, in ns taken off the tree step's balance target. Release 1.2 set 0.10 ns after one
# attempt in which the latest root read 0.16 ns late on estimates. Both final layouts measured since
# (release 1.2's revision A and the 85 MHz grade, runs/speed_grade_85mhz.rst, section Clock tree
# balance, measured again) read the opposite: the estimates put every root, the latest among them,
# 0.03 to 0.05 ns early on average against the routed design. So the trim corrects nothing; it is a
# skew allowance of up to 0.1 ns kept for fewer delay cells, with insertion and skew within bounds.
# The base layers are fixed since release 1.4, so it stays; a new base-layer revision should take a
# trim of 0 or one measured on its own layout (make clock-roots).
set CLOCK_TARGET_TRIM  0.10

# TIMING REPAIR
# Hold is repaired lightly on estimates and global routes, which read it up to 0.1 ns above sign-off's
# at ff between taps, and to its margin once routed, on sign-off's slow extraction, which reads it about
# 5 to 10 ps above sign-off's. Against 0.15 ns before routing this took revision A from 1,107 to 679
# hold buffers (runs/spare_cells.rst).
set HOLD_MARGIN        0.05
set ROUTED_HOLD_MARGIN 0.06        ;# empty: no hold repair on the routed design
# A configuration may set its own hold margins (runs/speed_grade_85mhz.rst): FLOW_HOLD_MARGIN for the
# repairs on estimates and global routes, FLOW_ROUTED_HOLD_MARGIN for the routed design.
foreach {name variable} {HOLD_MARGIN FLOW_HOLD_MARGIN ROUTED_HOLD_MARGIN FLOW_ROUTED_HOLD_MARGIN} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set $name $::env($variable)
    }
}
set SETUP_MARGIN       0.35        ;# on global routes, which read about 0.1 ns under sign-off
set SLEW_MARGIN        10          ;# percent of the SDC's max transition, on the flow's estimates
set CAP_MARGIN         10          ;# percent of each capacitance limit; the routed design is repaired again

# GLOBAL ROUTE
set LAYER_ADJUST       {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set UNBUILT_CLOCK_FANOUT 1000      ;# nets left out of a global route before the tree
set DIODE_CELL         sky130_fd_sc_hd__diode_2
set ANTENNA_MARGIN     30          ;# percent below the allowed ratios

# DETAILED ROUTE AND FILL
set SIGNOFF_RC_SLOW    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre   ;# sign-off's slow-corner extraction
set DETAIL_ROUTE_ITERATIONS 64
set DECAP_CELLS        {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set FILL_CELLS         {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# REPORTS
# Paths of the specification's timing budget, as report_checks options on pins or cells
set REPORT_PATHS {
    P1_context_to_addr1  {-to gen_lane*u_macro/addr1*}
    P2_dout1_to_k        {-through gen_lane*u_macro/dout1*}
    unpacker_loop        {-from gen_lane*u_code_unpacker.ptr* -to gen_lane*u_code_unpacker.ptr*}
    rotator_bank_read    {-through u_tile_buffer*u_macro/dout1*}
}
