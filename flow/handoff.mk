# The hand-off to wafer integration: both levels' final views copied into one
# folder with each mode's constraints at each corner, the top's early port
# timing and a manifest, then each read back once as integration reads it.
HANDOFF_OUT ?= build/handoff
# the checkout's commit, marked where the flow's inputs have uncommitted changes
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- rtl designs design.json flow constraints),+changes)

HANDOFF_VIEWS := $(foreach level,lane spe,$(OUT)/$(level)/6_final.gds $(OUT)/$(level)/final/$(level).lef \
  $(OUT)/$(level)/final/$(level).v $(foreach corner,slow fast,$(OUT)/$(level)/final/$(level)_$(corner).lib \
  $(OUT)/$(level)/final/$(level)_$(corner).spef))

# the parasitics come with the final database
$(foreach level,lane spe,$(eval $(OUT)/$(level)/final/$(level)_slow.spef $(OUT)/$(level)/final/$(level)_fast.spef: \
  $(OUT)/$(level)/6_final.odb ;))

.PHONY: handoff handoff-bad-inputs
handoff: $(HANDOFF_VIEWS)
	THREADS=$(NUM_CORES) scripts/handoff/collect.sh $(OUT) $(HANDOFF_OUT) $(HANDOFF_COMMIT)
	THREADS=$(NUM_CORES) scripts/handoff/readback.sh $(HANDOFF_OUT) $(OUT)

# each readback on a spoiled copy of one view, after the hand-off
handoff-bad-inputs: handoff
	THREADS=$(NUM_CORES) scripts/handoff/bad_inputs.sh $(HANDOFF_OUT) $(OUT)
