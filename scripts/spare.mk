# ============================================================================
# spare.mk : spare cell islands on the routed levels
# ============================================================================

SPARE_SAVED_GOAL := $(.DEFAULT_GOAL)

SPARE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
SPARE_CORES ?= 8

# Routed variant that each level's spares go onto, and the island settings.
# The bank's islands keep out of the loop density bins.
SPARE_FROM_bank    := base
SPARE_FROM_warp    := route
SPARE_FROM_top     := timing
SPARE_ISLANDS_bank := 9
SPARE_ISLANDS_warp := 48
SPARE_ISLANDS_top  := 16
SPARE_LOOP_bank    := 1
SPARE_FLOP         := SDFHx1_ASAP7_75t_L
SPARE_EDGE_UM      := 3
SPARE_LAYERS       := M2-M4

spare_work    = $(SPARE_ROOT)/build/flow/tcf_$(1)
spare_from    = $(call spare_work,$(1))/results/asap7/tcf_$(1)/$(SPARE_FROM_$(1))
spare_results = $(call spare_work,$(1))/results/asap7/tcf_$(1)/spare
spare_dir     = $(SPARE_ROOT)/build/tcf_$(1)/spare

# The top merges the partitions' layouts with spares, whose abstracts equal
# those that it was built on
SPARE_TOP_VIEWS := $(foreach block,bank warp,$(call spare_dir,$(block))/views)
SPARE_TOP_GDS   := $(foreach block,bank warp,$(call spare_dir,$(block))/final.gds)

spare_orfs = $(MAKE) --no-print-directory -C $(SPARE_ROOT) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(SPARE_ROOT)/flow/tcf_$(1)/config.mk \
               WORK_HOME=$(call spare_work,$(1)) \
               FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=spare NUM_CORES=$(SPARE_CORES) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)' \
               $(if $(filter top,$(1)),TCF_VIEWS='$(SPARE_TOP_VIEWS)' ADDITIONAL_GDS='$(SPARE_TOP_GDS)')

.PHONY: bank-spare-eco warp-spare-eco top-spare-eco bank-spare-built warp-spare-built top-spare-built

# ============================================================================
# Islands, report, GDS and views
# ============================================================================

# The partitions' views are written again from the database with spares,
# one corner a session, as flow.mk writes the base views.
bank-spare-eco warp-spare-eco top-spare-eco: %-spare-eco:
	for kind in odb sdc; do \
	  test -f $(call spare_from,$*)/6_final.$$kind || { echo "$@: no 6_final.$$kind in $(call spare_from,$*)"; exit 1; }; \
	done
	rm -rf $(call spare_results,$*) $(call spare_dir,$*)
	mkdir -p $(call spare_results,$*) $(call spare_dir,$*)
	cp $(call spare_from,$*)/6_final.sdc $(call spare_results,$*)/6_1_fill.sdc
	$(call spare_orfs,$*) run RUN_SCRIPT=$(SPARE_ROOT)/flow/scripts/eco_spares.py RUN_LOG_NAME_STEM=6_0_eco_spares \
	  TCF_SPARE_START=$(call spare_from,$*)/6_final.odb TCF_SPARE_ISLANDS=$(SPARE_ISLANDS_$*) \
	  TCF_SPARE_FLOP=$(SPARE_FLOP) TCF_SPARE_EDGE_UM=$(SPARE_EDGE_UM) TCF_SPARE_LOOP=$(or $(SPARE_LOOP_$*),0) \
	  TCF_SPARE_LAYERS=$(SPARE_LAYERS)
	test -f $(call spare_results,$*)/6_1_fill.odb || { echo "$@: the spare stage wrote no database"; exit 1; }
	$(call spare_orfs,$*) do-6_report do-gds
	cp $(call spare_from,$*)/6_final.sdc $(call spare_results,$*)/6_final.sdc
	cp $(call spare_results,$*)/6_final.odb $(call spare_dir,$*)/final.odb
	cp $(call spare_results,$*)/6_final.gds $(call spare_dir,$*)/final.gds
	cp $(call spare_results,$*)/6_0_spare_islands.txt $(call spare_dir,$*)/islands.txt
	if [ $* != top ]; then \
	  mkdir -p $(call spare_dir,$*)/views; \
	  for corner in $(VIEW_CORNERS); do \
	    $(call spare_orfs,$*) run RUN_SCRIPT=$(SPARE_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	      TCF_VIEW_CORNER=$$corner TCF_VIEW_SOURCE=6_final.odb TCF_VIEW_SDC=constraints/tcf_$*.func.sdc \
	      TCF_VIEW_DIR=$(call spare_dir,$*)/views || exit 1; \
	  done; \
	  cmp $(SPARE_ROOT)/build/tcf_$*/views/tcf_$*.lef $(call spare_dir,$*)/views/tcf_$*.lef \
	    || { echo "$@: the abstract with spares differs from the release 1.0 abstract"; exit 1; }; \
	fi

# ============================================================================
# Stages of make signoff
# ============================================================================

# Each runs on its level's last routed stage and is kept while that stage's
# key and the spare stage's own files are unchanged. The top's stage also
# follows the partitions' spare stages, whose layouts it merges.
SPARE_KEY_FILES := flow/scripts/eco_spares.py flow/scripts/write_views.tcl scripts/spare.mk scripts/loop_density.py

spare_from_key_bank := built.key
spare_from_key_warp := route.key
spare_from_key_top  := timing.key

bank-spare-built warp-spare-built top-spare-built: %-spare-built:
	test -f $(SPARE_ROOT)/build/tcf_$*/$(spare_from_key_$*) || { echo "$@: tcf_$* has no $(spare_from_key_$*)"; exit 1; }
	$(if $(filter top,$*),for block in bank warp; do \
	  test -f $(SPARE_ROOT)/build/tcf_$$block/spare.key || { echo "$@: tcf_$$block has no spares yet"; exit 1; }; \
	done)
	key=$$( { cat $(SPARE_ROOT)/build/tcf_$*/$(spare_from_key_$*); \
	          $(if $(filter top,$*),cat $(SPARE_ROOT)/build/tcf_bank/spare.key $(SPARE_ROOT)/build/tcf_warp/spare.key;) \
	          cd $(SPARE_ROOT) && sha256sum $(SPARE_KEY_FILES); echo "cores $(SPARE_CORES)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(SPARE_ROOT)/build/tcf_$*/spare.key 2>/dev/null)" = "$$key" ]; then \
	  echo "tcf_$* spares: kept, inputs unchanged ($$key)"; exit 0; \
	fi; \
	rm -f $(SPARE_ROOT)/build/tcf_$*/spare.key; \
	$(MAKE) --no-print-directory -C $(SPARE_ROOT) $*-spare-eco && \
	echo $$key > $(SPARE_ROOT)/build/tcf_$*/spare.key

# ============================================================================
# Spare report
# ============================================================================

SPARE_REPORT_DIR := $(SPARE_ROOT)/build/spares

# Level and revision, database, and the level whose spare stage counted
# the islands that it must hold. The metal tops add the record of the
# spares that the metal stage used, which the report must match.
SPARE_METAL_DIR := $(SPARE_ROOT)/build/tcf_top_metal
SPARE_METAL_MAP := $(SPARE_METAL_DIR)/map.txt

SPARE_METAL_REPORTS := tcf_top_metal:$(SPARE_METAL_DIR)/final.odb:top:$(SPARE_METAL_MAP) \
                       tcf_top_eco_metal:$(SPARE_ROOT)/build/tcf_top_eco_metal/final.odb:top:$(SPARE_METAL_MAP)

SPARE_REPORTS := tcf_bank:$(call spare_results,bank)/6_final.odb:bank \
                 tcf_bank_eco:$(SPARE_ROOT)/build/tcf_bank_eco/final.odb:bank \
                 tcf_warp:$(call spare_results,warp)/6_final.odb:warp \
                 tcf_top:$(call spare_results,top)/6_final.odb:top \
                 tcf_top_eco:$(SPARE_ROOT)/build/tcf_top_eco/final.odb:top \
                 $(SPARE_METAL_REPORTS)

spare_report = cd $(SPARE_ROOT) && openroad -python -exit -no_splash scripts/spare_report.py

.PHONY: spare-report spare-report-metal spare-report-bad spare-report-metal-bad

# Every level and revision of the list $(1) is reported, also after an
# earlier one failed. A layout with a spare map also lists the places of
# its islands with used spares.
define spare_report_list
	mkdir -p $(SPARE_REPORT_DIR)
	status=0; \
	for item in $(1); do \
	  set -- $$(echo $$item | tr : ' '); name=$$1; odb=$$2; level=$$3; map=$$4; \
	  islands=$$(cat $(SPARE_ROOT)/build/tcf_$$level/spare/islands.txt) || { status=1; continue; }; \
	  $(spare_report) --odb $$odb --name $$name --islands $$islands --places $(SPARE_REPORT_DIR)/$$name.places \
	    $${map:+--map $$map --used-places $(SPARE_REPORT_DIR)/$$name.used} \
	    > $(SPARE_REPORT_DIR)/$$name.log 2>&1 || status=1; \
	  cat $(SPARE_REPORT_DIR)/$$name.log; \
	  grep -q "^SPARES PASS" $(SPARE_REPORT_DIR)/$$name.log || status=1; \
	done; \
	exit $$status
endef

spare-report:
	$(call spare_report_list,$(SPARE_REPORTS))

spare-report-metal:
	$(call spare_report_list,$(SPARE_METAL_REPORTS))

# The bank without island 0 and with one spare input open must fail on both
spare-report-bad:
	mkdir -p $(SPARE_REPORT_DIR)/bad
	cd $(SPARE_ROOT) && BAD_INPUT=$(call spare_results,bank)/6_final.odb BAD_OUTPUT=$(SPARE_REPORT_DIR)/bad/tcf_bank.odb \
	  openroad -exit -no_init -no_splash tests/cases/spare_report_bad.tcl
	islands=$$(cat $(call spare_dir,bank)/islands.txt) && \
	$(spare_report) --odb $(SPARE_REPORT_DIR)/bad/tcf_bank.odb --name tcf_bank --islands $$islands \
	  > $(SPARE_REPORT_DIR)/bad/report.log 2>&1; test $$? -eq 1
	cat $(SPARE_REPORT_DIR)/bad/report.log
	islands=$$(cat $(call spare_dir,bank)/islands.txt) && \
	grep -q "^FAIL: $$(( islands - 1 )) islands, $$islands expected" $(SPARE_REPORT_DIR)/bad/report.log
	grep -q "^FAIL: spare_1_[0-9]*/A is floating" $(SPARE_REPORT_DIR)/bad/report.log
	@echo "spare-report-bad: the missing island and the open input were caught"

# The metal top with the loads of one used spare taken off and one input
# of another left open must fail on both and on nothing else. The release
# 1.1 top, whose spares are all unused, must not match the metal map.
SPARE_METAL_BAD_DIR := $(SPARE_REPORT_DIR)/metal_bad

spare-report-metal-bad:
	rm -rf $(SPARE_METAL_BAD_DIR)
	mkdir -p $(SPARE_METAL_BAD_DIR)
	test -f $(SPARE_METAL_DIR)/final.odb && test -f $(SPARE_METAL_MAP) \
	  || { echo "spare-report-metal-bad: no metal top or spare map in $(SPARE_METAL_DIR)"; exit 1; }
	cd $(SPARE_ROOT) && BAD_INPUT=$(SPARE_METAL_DIR)/final.odb BAD_OUTPUT=$(SPARE_METAL_BAD_DIR)/tcf_top_metal.odb \
	  BAD_RECORD=$(SPARE_METAL_BAD_DIR)/planted.txt \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/spare_report_metal_bad.tcl \
	  > $(SPARE_METAL_BAD_DIR)/plant.log 2>&1 || { cat $(SPARE_METAL_BAD_DIR)/plant.log; exit 1; }
	islands=$$(cat $(call spare_dir,top)/islands.txt) && \
	$(spare_report) --odb $(SPARE_METAL_BAD_DIR)/tcf_top_metal.odb --name tcf_top_metal --islands $$islands \
	  --map $(SPARE_METAL_MAP) > $(SPARE_METAL_BAD_DIR)/report.log 2>&1; test $$? -eq 1
	cat $(SPARE_METAL_BAD_DIR)/report.log
	{ read unloaded net && read opened && \
	  grep -Fqx "FAIL: $$unloaded of a used spare drives $$net, which has no load" $(SPARE_METAL_BAD_DIR)/report.log && \
	  grep -Fqx "FAIL: $$opened is floating" $(SPARE_METAL_BAD_DIR)/report.log; } < $(SPARE_METAL_BAD_DIR)/planted.txt
	grep -qx "SPARES FAIL  tcf_top_metal: 2 faults" $(SPARE_METAL_BAD_DIR)/report.log
	islands=$$(cat $(call spare_dir,top)/islands.txt) && \
	$(spare_report) --odb $(call spare_results,top)/6_final.odb --name tcf_top --islands $$islands \
	  --map $(SPARE_METAL_MAP) > $(SPARE_METAL_BAD_DIR)/unused.log 2>&1; test $$? -eq 1
	cat $(SPARE_METAL_BAD_DIR)/unused.log
	test $$(grep -c "^FAIL: $(SPARE_METAL_MAP) lists spare_[0-9]*_[0-9]*, which is not used in " \
	          $(SPARE_METAL_BAD_DIR)/unused.log) -eq $$(awk -F'\t' '$$1 == "spare"' $(SPARE_METAL_MAP) | wc -l)
	@echo "spare-report-metal-bad: the unloaded output, the open input and the unused spares were caught"

# ============================================================================
# Partition views with spares against release 1.0
# ============================================================================

# The top was built on the release 1.0 views, so those with spares must give
# the same abstract and arcs within the tolerance of a rebuilt view.
SPARE_VIEW_TOLERANCE := --max-ps 0.5 --max-pct 1

.PHONY: spare-views-check spare-views-bad

spare-views-check:
	status=0; \
	for level in bank warp; do \
	  cmp $(SPARE_ROOT)/build/tcf_$$level/views/tcf_$$level.lef $(SPARE_ROOT)/build/tcf_$$level/spare/views/tcf_$$level.lef || status=1; \
	  for corner in $(VIEW_CORNERS); do \
	    python3 $(SPARE_ROOT)/scripts/eco_liberty_diff.py $(SPARE_VIEW_TOLERANCE) \
	      $(SPARE_ROOT)/build/tcf_$$level/views/tcf_$${level}_$$corner.lib \
	      $(SPARE_ROOT)/build/tcf_$$level/spare/views/tcf_$${level}_$$corner.lib || status=1; \
	  done; \
	done; \
	exit $$status

# A copy of the bank's SS view with one arc value 2 ps later must fail
spare-views-bad:
	mkdir -p $(SPARE_REPORT_DIR)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(values\(\"\s*)([-0-9.]+)", lambda m: m.group(1) + str(float(m.group(2)) + 2.0), text, count=1); \
	  sys.exit("no table value found") if moved == text else open(sys.argv[2], "w").write(moved)' \
	  $(SPARE_ROOT)/build/tcf_bank/views/tcf_bank_slow.lib $(SPARE_REPORT_DIR)/bad/tcf_bank_slow.lib
	python3 $(SPARE_ROOT)/scripts/eco_liberty_diff.py $(SPARE_VIEW_TOLERANCE) \
	  $(SPARE_ROOT)/build/tcf_bank/views/tcf_bank_slow.lib $(SPARE_REPORT_DIR)/bad/tcf_bank_slow.lib \
	  > $(SPARE_REPORT_DIR)/bad/views.log 2>&1; test $$? -eq 1
	cat $(SPARE_REPORT_DIR)/bad/views.log
	grep -q "^LIBERTY FAIL" $(SPARE_REPORT_DIR)/bad/views.log

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(SPARE_SAVED_GOAL)
