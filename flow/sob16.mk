# Layout settings for sob16, the 16-bank derivative: those of sob (flow/config.mk), with its own outline

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan; the outline in um, provisional until the derivative's synthesis
export SOB_DIE_WIDTH       = 340.0
export SOB_DIE_HEIGHT      = 214.0

# Rerun the stages when these settings change
$(sob_results)/1_synth.odb: $(FLOW_HOOKS)/sob16.mk
