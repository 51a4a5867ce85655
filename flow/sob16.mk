# Layout settings for sob16, the 16-bank derivative: those of sob (flow/config.mk), with its own outline

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan; the outline in um, from the derivative's synthesis at 53% with the product's growth (doc/floorplan.rst)
export SOB_DIE_WIDTH       = 330.0
export SOB_DIE_HEIGHT      = 208.0

# Clock tree; the longer trunk and trees take the core pad's 17 ps, and the core tree stays within 350 ps without it
export CORE_PAD_BUFFERS    = 0

# Rerun the stages when these settings change
$(sob_results)/1_synth.odb: $(FLOW_HOOKS)/sob16.mk
