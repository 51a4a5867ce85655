# Layout settings for sob

export DESIGN_NAME     = sob
export DESIGN_NICKNAME = sob
export PLATFORM        = asap7

# Hook scripts come from the copies that flow.mk refreshes on a change of content
flow_dir    := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
FLOW_HOOKS  ?= $(flow_dir)
sob_results  = $(WORK_HOME)/results/asap7/sob/base

# Threads
export NUM_CORES ?= 6

# Libraries and corners
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
macro_names           = fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macro_names),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_HOOKS)/rc.tcl

# Floorplan; the outline in um, frozen at RTL freeze: the routed area of the full pass gives 53% with 2% growth on
# a core 1.1% smaller (doc/floorplan.rst)
export SOB_DIE_WIDTH       = 310.0
export SOB_DIE_HEIGHT      = 196.0
export PRE_FLOORPLAN_TCL   = $(FLOW_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_HOOKS)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_HOOKS)/tapcell.tcl
export PDN_TCL             = $(FLOW_HOOKS)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_HOOKS)/place_repair.tcl

# Clock tree; times in ps
export PRE_CTS_TCL            = $(FLOW_HOOKS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_SLEW             = 60
# One BUFx12f at the core root, about 14 ps at SS: the register gates put clk_core one level deeper, and two pad
# buffers took its latest register to 351.5 ps
export CORE_PAD_BUFFERS       = 1
# Trunk buffer and the longest step between the trunk's buffers, in um
export SOB_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_SL
export SOB_TRUNK_STEP         = 60.0
export HOLD_SLACK_MARGIN      = 10
export SOB_SDC                = $(sob_results)/1_2_yosys.sdc

# Global route; clock nets that reach no register, the trunk among them, stay on M6 and M7
export MIN_CLK_ROUTING_LAYER  = M6
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_HOOKS)/grt_pre.tcl

# Detailed route
export OR_SEED                = 1

# Reports; flow.mk turns the stock metrics on for the final report alone
export SKIP_REPORT_METRICS    = 1

# Rerun a stage when a hook that the flow does not list changes
$(sob_results)/1_synth.odb: $(FLOW_HOOKS)/config.mk $(FLOW_HOOKS)/rc.tcl
$(sob_results)/2_1_floorplan.odb: $(FLOW_HOOKS)/floorplan.tcl $(FLOW_HOOKS)/scan_swap.tcl $(FLOW_HOOKS)/scan_domains.tcl
$(sob_results)/3_3_place_gp.odb: $(FLOW_HOOKS)/scan_stitch.tcl $(FLOW_HOOKS)/scan_domains.tcl
$(sob_results)/3_4_place_resized.odb: $(FLOW_HOOKS)/place_repair.tcl
$(sob_results)/4_1_cts.odb: $(FLOW_HOOKS)/cts_pre.tcl $(FLOW_HOOKS)/cts_post.tcl $(FLOW_HOOKS)/scan_domains.tcl $(FLOW_HOOKS)/cts_options.txt
$(sob_results)/5_1_grt.odb: $(FLOW_HOOKS)/grt_pre.tcl
