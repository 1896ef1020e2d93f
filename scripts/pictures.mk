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

.PHONY: layout-pictures layout-picture-metal layout-picture-metal-bad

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

# ============================================================================
# Release 1.2 metal top
# ============================================================================

# The islands whose spares the metal stage used are marked in red, from
# the spare report of the metal top (make spare-report-metal).
PICTURES_METAL_GDS     ?= $(PICTURES_BUILD)/tcf_top_metal/final.gds
PICTURES_METAL_ISLANDS ?= $(PICTURES_BUILD)/spares/tcf_top_metal.places
PICTURES_METAL_USED    ?= $(PICTURES_BUILD)/spares/tcf_top_metal.used

pictures_metal = $(PICTURES_PYTHON) $(PICTURES_ROOT)/scripts/gds_png.py --gds $(PICTURES_METAL_GDS) --top tcf_top \
                   --islands $(PICTURES_METAL_ISLANDS)

layout-picture-metal:
	mkdir -p $(PICTURES_DIR)
	$(pictures_metal) --used $(PICTURES_METAL_USED) --out $(PICTURES_DIR)/tcf_top_metal_gds.png

# A used island that is not among the islands must stop the picture
PICTURES_METAL_BAD := $(PICTURES_BUILD)/pictures_metal/bad

layout-picture-metal-bad:
	rm -rf $(PICTURES_METAL_BAD)
	mkdir -p $(PICTURES_METAL_BAD)
	test -s $(PICTURES_METAL_USED) || { echo "layout-picture-metal-bad: no used islands in $(PICTURES_METAL_USED)"; exit 1; }
	awk 'NR == 1 { $$1 += 10 } { print }' $(PICTURES_METAL_USED) > $(PICTURES_METAL_BAD)/moved.used
	$(pictures_metal) --used $(PICTURES_METAL_BAD)/moved.used --out $(PICTURES_METAL_BAD)/tcf_top_metal_gds.png \
	  > $(PICTURES_METAL_BAD)/picture.log 2>&1; test $$? -eq 1
	cat $(PICTURES_METAL_BAD)/picture.log
	grep -q "^gds_png: used island at .* is not an island of $(PICTURES_METAL_ISLANDS)$$" $(PICTURES_METAL_BAD)/picture.log
	test ! -e $(PICTURES_METAL_BAD)/tcf_top_metal_gds.png
	@echo "layout-picture-metal-bad: the moved island was caught"

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(PICTURES_SAVED_GOAL)
