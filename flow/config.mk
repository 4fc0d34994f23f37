# Flow settings for rotary_attention

export DESIGN_NAME     = rotary_attention
export DESIGN_NICKNAME = rotary_attention
export PLATFORM        = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SDC_FILE           = constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Threshold voltages
# The first flavour gives the flops and clock buffers. Synthesis and repair may pick SLVT anywhere, so its share is
# watched against the limit of 28% of the instances.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps at SS. Every later stage loads SS and FF, each with the macros' typical views, so that setup and
# hold are repaired together.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Map for speed at the core clock. The stock adder map (FAx1, HAxp5) and the extra ABC pass inside synth both give
# slower arithmetic here. DONT_USE_CELLS is set on make's command line, since the platform overwrites it.
export ABC_CLOCK_PERIOD_IN_PS = 938
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# Floorplan
# The outline is fixed at the RTL freeze (the specification, Floorplan): the core held the synthesized cells and the
# 31,249 um2 of macros at 53% on a 3:2 rectangle, 350.46 x 233.28 um in a die of 84,277 um2, within the limit of
# 84,300 um2. It is given here, not derived from the utilization, so that a later netlist cannot move it.
export DIE_AREA            = 0 0 354.539 237.704
export CORE_AREA           = 2.052 2.160 352.512 235.440
export MACRO_PLACEMENT_TCL = flow/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = flow/scripts/tapcell.tcl
export PDN_TCL             = flow/scripts/pdn.tcl

# Scan
# Every flop is swapped to its scan twin once the floorplan is made, and the chains are stitched by location
# after global placement.
export POST_FLOORPLAN_TCL    = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = flow/scripts/supplies.tcl
export POST_DETAIL_PLACE_TCL  = flow/scripts/supplies.tcl

# Repair margin
# Hold is repaired to 10 ps beyond the constraints' 8 ps of hold uncertainty, which covers the 4 to 6 ps that hold
# inside a block reads worse in flat timing at the top. With a margin of 20 ps nearly every scan input missed
# (18,095 endpoints after the tree in run c3 at 20 ps), and the hold buffers went past their share of the cell area.
export HOLD_SLACK_MARGIN = 10

# The clock and global route hooks repair setup to 15 ps, because detailed routing took 12 ps from the slack of the
# global route (-0.05 ps in g2, -12.4 ps in r2). The flow's own SETUP_SLACK_MARGIN stays unset, since the floorplan
# stage's repair would read it too.
export REPAIR_SETUP_MARGIN = 15

# The hooks repair slew to 15% and capacitance to 10% inside their limits, the margins with which the last ECO
# round met the 150 ps slew limit at sign-off (worst 147 ps on e5).
export REPAIR_SLEW_MARGIN = 15
export REPAIR_CAP_MARGIN  = 10

# After global routing, an input port whose loads have less than 15 ps of hold slack gets a buffer by the port. Up
# to the final ECO the ports are timed against the budget reference register that the clock stage chose, and on e5
# that register was clocked 4 ps later at FF than the one that sign-off chose from the routed parasitics.
export PORT_HOLD_MARGIN = 15

# Clock tree
# The project's hook ahead of the tree builds the trunk from the west port to the seven root gates and detaches the
# SRAM clock pins. The hook after it joins the SRAMs and the register-level gates, balances the branches, reads the
# constraints again with the tree built, so that the port budgets follow it, and repairs setup and hold. The flow's
# own repair, which would time the ports against ideal budgets, is skipped.
export PRE_CTS_TCL            = flow/scripts/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/post_cts.tcl
export PROJECT_SDC            = constraints/func.sdc

# Routing
# The clock tree above the leaves is routed on M6 and M7, the leaf nets and signals on M2 to M7. The hook after the
# global route buffers the ports and repairs setup, hold and, last, slew with the margins above, and lifts the clock
# guides onto M6 and M7 with routing blockages on M5 along the M7 runs, which the hook after the detailed route
# removes.
export PRE_GLOBAL_ROUTE_TCL  = flow/scripts/clock_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/repair_grt.tcl
export POST_DETAIL_ROUTE_TCL = flow/scripts/clock_unblock.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/scripts/final_report.tcl
