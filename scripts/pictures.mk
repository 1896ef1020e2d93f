# ============================================================================
# pictures.mk : layout pictures of the routed levels
# ============================================================================

PICTURES_SAVED_GOAL := $(.DEFAULT_GOAL)

PICTURES_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES_BUILD  ?= $(PICTURES_ROOT)/build
PICTURES_DIR    ?= $(PICTURES_ROOT)/doc/images
PICTURES_LEVELS ?= bank warp top

pictures_gds = $(PICTURES_BUILD)/flow/tcf_$(1)/results/asap7/tcf_$(1)/$(call final_variant,$(1))/6_final.gds

.PHONY: layout-pictures

# ============================================================================
# One PNG per level from its final GDS
# ============================================================================

# Every level is drawn, also after an earlier one failed. The levels are
# expanded by make, because each has its own final flow variant. The spare
# islands are marked where the spare report found them (make spare-report).
layout-pictures:
	mkdir -p $(PICTURES_DIR)
	status=0; \
	$(foreach level,$(PICTURES_LEVELS),$(PICTURES_PYTHON) $(PICTURES_ROOT)/scripts/gds_png.py \
	      --gds $(call pictures_gds,$(level)) --top tcf_$(level) \
	      --islands $(PICTURES_BUILD)/spares/tcf_$(level).places \
	      --out $(PICTURES_DIR)/tcf_$(level)_gds.png || status=1; ) \
	exit $$status

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(PICTURES_SAVED_GOAL)
