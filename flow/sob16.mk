# Layout settings for sob16, the 16-bank derivative: those of sob (flow/config.mk), with its own outline

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan; the outline in um, from the derivative's first placement at 53% with the product's growth to routing
# (doc/floorplan.rst)
export SOB_DIE_WIDTH       = 336.0
export SOB_DIE_HEIGHT      = 212.0

# Clock tree; the longer trunk and trees take the core pad's 17 ps, and the core tree stays within 350 ps without it
export CORE_PAD_BUFFERS    = 0

# Three trunk stages of about 80 um in place of five of 48 um: a BUFx12f stage costs about 20 ps in the cell and
# only a few ps in the doubled M6 and M7 wire, so fewer, longer stages are faster. A BUFx24 trunk was slower, since
# each stage then drives the next one's larger input.
export SOB_TRUNK_STEP      = 81.0

# The last stage as long as the product's stages, 48 um, and the two before it 96 um each. With three equal stages
# the last one's 77 um wire and the hub's eleven pins (the mux, the divider, the synchronizers and the two clock
# gates, 6 to 8.5 fF) took the hub's clock pins to 59 ps at SS in the flow's extraction and 61.2 ps at TT in
# sign-off (sob16-signoff-2), against 60 ps, while the middle stages drive one buffer input each and reach 26 ps.
# A shorter last wire takes off about as much delay as the longer middle wires add.
export SOB_TRUNK_LAST      = 48.0

# Tree buffers from BUFx8 to BUFx16f: a BUFx4 above the leaves took 45 to 55 ps at SS, and BUFx24 stood in chains in
# the divided trees
export CTS_BUF_LIST        = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# No tree waits for a later one to spare hold cells: with that wait the tree builder made the clk_half tree 10 levels
# deep, to end up to 46 ps later than it could, and clk_core to clk_half skew reached 112.1 ps at SS against 80
# (runs/release-1.6-sob16.rst); the hold repair after the tree takes those paths instead. The tree builder's own
# option for this comes from the tools' make include as SOB_CTS_OPTIONS. CTS_ARGS replaces the stock flow's
# argument list, so the list is given whole.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(SOB_CTS_OPTIONS)

# Rerun the stages when these settings change
$(sob_results)/1_synth.odb: $(FLOW_HOOKS)/sob16.mk
