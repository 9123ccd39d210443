# Ingress cluster build

# Levels are the folders of flow/ that hold a config.mk
LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
STAGES := synth floorplan place cts route eco final abstract
STEPS  := $(STAGES) check clocks

# Levels built on the views of others
ingress_cluster_needs := ingress_port

# Build outputs stay under build/, a link to the machine's cache where it has one
BUILD_CACHE := /var/cache/igr/build

.PHONY: all clean $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level).,$(STEPS)))

all: $(LEVELS)

build:
	@if [ -d $(BUILD_CACHE) ] && [ -w $(BUILD_CACHE) ]; then ln -sfn $(BUILD_CACHE) build; else mkdir -p build; fi

# One target for each stage of each level, as LEVEL.STAGE
define level_rules
$(1): $(1).abstract
# Synthesis runs in a make of its own first, so that the later stages' settings are read with the outline that
# it writes (read at the start of a make, so in the make that synthesized they missed it, and the next make found
# the floorplan's inputs changed)
$(addprefix $(1).,$(STEPS)): | build $(addsuffix .abstract,$($(1)_needs))
	@$$(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$(1) synth
	@$$(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$(1) $$(subst $(1).,,$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

clean:
	rm -rf build/flow

include checks.mk
include signoff_scripts.mk
include handoff.mk
include tools/sim.mk
include tools/equiv.mk
