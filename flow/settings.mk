# cal_tracker flow settings

# Design
export DESIGN_NAME     = cal_tracker
# Every layout stage runs on this many threads, since a run repeats exactly only at a fixed count
export THREADS         = 8
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7

# Speed grades: the layout closes at 1,000 MHz and is signed off at both grades. Each grade has its
# constraints of both modes, named with its suffix (none for 850 MHz), and its sign-off configuration.
GRADES                 = 1ghz 850
FLOW_GRADE             = 1ghz
grade_suffix           = $(if $(filter 850,$(1)),,_$(1))
grade_sdc              = constraints/$(1)$(call grade_suffix,$(2)).sdc
grade_config           = signoff/$(DESIGN_NAME)$(call grade_suffix,$(1)).toml
export FUNC_SDC        = $(call grade_sdc,func,$(FLOW_GRADE))
export SHIFT_SDC       = $(call grade_sdc,shift,$(FLOW_GRADE))
# Synthesis maps for the 850 MHz grade, which keeps the netlist small, and placement repairs the rest
SYNTH_GRADE            = 850
SYNTH_SDC              = $(call grade_sdc,func,$(SYNTH_GRADE))

# Libraries: $(call corner_libs,CORNER,FLAVOURS), with flavours L, R and SL
LIB_DIR                = $(PLATFORM_DIR)/lib/NLDM
vt_name                = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs            = $(foreach vt,$(2),\
                           $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                           $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
VT_TAGS                = L R SL
export MACRO_NAMES     = fakeregfile_128x64 fakeram7_64x256
export MACRO_LIBS      = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export SLOW_LIBS       = $(call corner_libs,SS,$(VT_TAGS))
export FAST_LIBS       = $(call corner_libs,FF,$(VT_TAGS))
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS       = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS      = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export SET_RC_TCL      = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis
# SLVT stays out of synthesis and is kept for repairs; flops and clock gates come from LVT.
export SYNTH_VT        = L R
export SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
export SYNTH_UNITS     = cap_write cap_read corr_engine ekf_engine corr_out ring_node fp_fma
export SYNTH_LIBS      = $(call corner_libs,SS,$(SYNTH_VT))
# High effort keeps the better of its own build and the medium one. The held outline leaves the netlist
# one point above 54%, and at medium effort it lands just beyond it.
export SYNTH_EFFORT    = high
SYNTH_VARS             = SYNTH_VT SYNTH_DONT_USE SYNTH_UNITS SYNTH_LIBS MACRO_LIBS SYNTH_EFFORT

# Floorplan
export CORE_UTILIZATION = 0.54
# Starting utilization that the floorplan check holds the netlist to, within one point, on the held outline
export UTILIZATION_TARGET = 0.54
export CORE_ASPECT      = 2.0
export CORE_MARGIN      = 2.16
# Hold the outline of release 1.0, sized at its RTL freeze for 54% utilization, because the chip has
# placed the block by it: 4,214 sites by 422 rows, a core of 227.56 x 113.94 um. Empty, the core is
# sized by CORE_UTILIZATION and CORE_ASPECT.
export CORE_SITES       = 4214
export CORE_ROWS        = 422
export SITE             = asap7sc7p5t
export CAPTURE_CHANNEL  = 10.0
export STATE_CHANNEL    = 15.0
export MACRO_HALO       = 1.0
export MACRO_ROW_HALO_X = 3.0
export TAP_CELL         = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE     = 25
export LOGIC_DENSITY_LIMIT = 0.60
export FEEDBACK_MACROS  = *.u_fb
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
# Side, layer, order and position of every port, placed by the floorplan and held by check_floorplan
export PIN_ORDER        = flow/pin_order.txt
FLOORPLAN_VARS          = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_SITES CORE_ROWS SITE CAPTURE_CHANNEL STATE_CHANNEL \
                          MACRO_HALO MACRO_ROW_HALO_X TAP_CELL TAP_DISTANCE LOGIC_DENSITY_LIMIT FEEDBACK_MACROS \
                          PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL TECH_LEF CELL_LEFS MACRO_LEFS

# Placement
export PLACE_DENSITY    = 0.50
# Region in um (x0 y0 x1 y1) and the density in percent that its partial blockage allows in the timing-driven
# placement: the ring node's configuration registers, which reached 63% in a 10 um window after routing
export PLACE_SPARSE_REGION  = 120 30 145 95
export PLACE_SPARSE_DENSITY = 40
export PLACE_VT_BARRED  = *_ASAP7_75t_SL
# The repairs after placement may take SLVT where a path misses, and the routing ECO gives it back to the
# LVT twin of every cell whose worst path keeps this margin (ps) without it, so that SLVT stays only where
# routed timing at 1.000 ns needs it
export REPAIR_VT_BARRED =
export SLVT_RECOVERY_MARGIN = 25
export SCAN_CHAINS      = clk_core:6 clk_sample:1 clk_ring:1
export ASYNC_INPUTS     = rst_core_n rst_sample_n rst_ring_n
export SCAN_EN_FANOUT   = 24
export SIGNAL_LAYERS    = M2-M7
export CLOCK_LAYERS     = M4-M7
export SETUP_MARGIN     = 0
# Setup ends under this slack (ps), 10% of the period, are counted by class at placement
export CLASS_SLACK_LIMIT = 100
# Placed logic windows are spread to this share, into windows that stay at or below the room. Every
# spreading moves the cells with the most setup slack first, and no cell further than the reach (um).
export PLACE_WINDOW_DENSITY = 0.57
export PLACE_WINDOW_ROOM    = 0.55
export RELIEVE_REACH        = 15
PLACE_VARS              = PLACE_WINDOW_DENSITY PLACE_WINDOW_ROOM RELIEVE_REACH LOGIC_DENSITY_LIMIT CLASS_SLACK_LIMIT PLACE_DENSITY PLACE_SPARSE_REGION PLACE_SPARSE_DENSITY PLACE_VT_BARRED SCAN_CHAINS ASYNC_INPUTS SCAN_EN_FANOUT SIGNAL_LAYERS \
                          CLOCK_LAYERS SETUP_MARGIN

# Clock trees
export CLOCK_WIRE_LAYER = M5
export CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW     = 60
export SKEW_SCHEDULE    = flow/skew_schedule.tcl
# Each SRAM clock pin's own gate is the leaf of its branch, sized only among the single-stage gates,
# slowest first, because the DC sizes need 85 to 92 ps of enable setup.
export CTS_SRAM_GATE_SIZES = ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
# SRAM clock pins within 60 um of a group's first pin share a cluster buffer: the capture rows and the state
# macros then form one group each.
export CTS_SRAM_CLUSTER_RADIUS = 60
export CTS_DELAY_STAGE  = BUFx2_ASAP7_75t_L
export CTS_STAGE_DELAY  = 17
export CTS_BRANCH_ROUNDS = 6
export CTS_TAP_TOLERANCE = 5
export HOLD_MARGIN      = 10
CTS_VARS                = REPAIR_VT_BARRED CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_SRAM_GATE_SIZES \
                          CTS_SRAM_CLUSTER_RADIUS CTS_DELAY_STAGE CTS_STAGE_DELAY CTS_BRANCH_ROUNDS CTS_TAP_TOLERANCE CTS_TOOL_ARGS HOLD_MARGIN SETUP_MARGIN FAST_LIBS SIGNAL_LAYERS \
                          CLOCK_LAYERS SCAN_EN_FANOUT

# Routing
export ROUTE_SETUP_LIMIT = 50
# Repair hold after routing to 15 ps. Sign-off read the worst scan path's hold within 1 ps of the
# repair's margin of 35 ps in run 003, while hold buffers took 11% of the cell area.
export ROUTED_HOLD_MARGIN = 15
ROUTE_VARS              = REPAIR_VT_BARRED SIGNAL_LAYERS CLOCK_LAYERS CLOCK_WIRE_LAYER SETUP_MARGIN HOLD_MARGIN ROUTE_SETUP_LIMIT \
                          ROUTED_HOLD_MARGIN EXTRACT_TOOL_ARGS SCAN_EN_FANOUT

# Routing ECO
# Tune an SRAM clock branch on the routed wires when it misses its arrival by more than 10 ps
export ECO_TAP_TOLERANCE = 10
export ECO_TAP_ROUNDS    = 3
# Route the nets of the router's markers again, round by round, until none are left
export ECO_MARKER_ROUNDS = 6
# Windows that the routed repairs fill beyond the density limit (less ECO_DENSITY_MARGIN) are spread into
# windows that stay at or below this share
export ECO_WINDOW_ROOM   = 0.57
ECO_VARS                = REPAIR_VT_BARRED SLVT_RECOVERY_MARGIN ECO_WINDOW_ROOM RELIEVE_REACH LOGIC_DENSITY_LIMIT ECO_DENSITY_MARGIN SIGNAL_LAYERS CLOCK_LAYERS ECO_TAP_TOLERANCE ECO_TAP_ROUNDS ECO_MARKER_ROUNDS CTS_DELAY_STAGE \
                          CTS_STAGE_DELAY CTS_SRAM_GATE_SIZES EXTRACT_TOOL_ARGS ROUTED_HOLD_MARGIN ECO_HOLD_TOOL_ARGS

# Final views
# Fill after routing takes plain fillers alone, because decap cells can break spacing to the wires.
export FILL_CELLS       = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export CELL_GDS         = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit draws no layout for its fake SRAMs, so the GDS leaves their cells empty.
export GDS_ALLOW_EMPTY  = fake.*
FINAL_VARS              = FILL_CELLS CELL_GDS GDS_ALLOW_EMPTY

# Checks
export HOLD_BUFFER_NAMES = hold*
