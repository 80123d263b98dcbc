# ============================================================================
# handoff.mk : production configuration and qpe's views
# ============================================================================
#
# Included by the root Makefile after flow/back_end.mk, whose RUN_LAYOUT,
# PYTHON, SIGNOFF_SPEF, logged and stamp it uses. make handoff follows make
# signoff: the fit record reads sign-off's extraction, and the views carry
# sign-off's OpenRCX SPEF of each corner, which the block is signed off on.

HANDOFF        = $(BUILD)/handoff
HANDOFF_CONFIG = $(HANDOFF)/config
HANDOFF_VIEWS  = $(HANDOFF)/views
VIEW_CORNERS   = SS TT FF
FINAL          = $(BUILD)/final

HANDOFF_STAMPS = $(HANDOFF)/stamps

# The root Makefile gives SIGNOFF_OUT the same default after this file is
# read, too late for the targets below
SIGNOFF_OUT        ?= build/signoff/qpe
SIGNOFF_PARASITICS  = $(SIGNOFF_OUT)/parasitics

# Each corner's views are written and checked on that corner's SPEF
VIEW_ENV = QPE_TECH=$(abspath $(TECH)) QPE_BUILD=$(abspath $(BUILD)) VIEW_DIR=$(abspath $(HANDOFF_VIEWS))

.PHONY: handoff handoff-config handoff-views check-views view-load

handoff: handoff-config handoff-views
	@cat $(HANDOFF_CONFIG)/layer_rc_fit.log
	@test "$$(cat $(HANDOFF_CONFIG)/layer_rc_fit.status)" = 0 || \
	  { echo "handoff: every file written; the layer RC fit record fails"; exit 1; }

# ----------------------------------------------------------------------------
# Configuration: technology set-up, cell lists, layer RC, stage margins
# ----------------------------------------------------------------------------
CONFIG_FILES = $(addprefix $(HANDOFF_CONFIG)/,manifest.tsv layer_rc.tcl layer_rc_fit.tsv margins.tcl \
                 stage_margins.tsv)
handoff-config: $(CONFIG_FILES)

# The set-up is generated afresh from the installed kit, then checked
$(HANDOFF_CONFIG)/tech/tech.tcl: flow/tech_setup.tcl flow/check_tech.tcl $(KIT_FILES)
	tclsh flow/tech_setup.tcl $(abspath $(HANDOFF_CONFIG))/tech
	tclsh flow/check_tech.tcl $(HANDOFF_CONFIG)/tech

$(HANDOFF_CONFIG)/manifest.tsv: $(HANDOFF_CONFIG)/tech/tech.tcl flow/handoff_config.tcl flow/settings.tcl \
                                flow/margins.tcl
	tclsh flow/handoff_config.tcl $(HANDOFF_CONFIG)

$(HANDOFF_CONFIG)/layer_rc.tcl: flow/layer_rc.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CONFIG)/margins.tcl: flow/margins.tcl
	@mkdir -p $(@D)
	cp $< $@

# Fit record: each layer's wire capacitance against sign-off's extraction.
# A layer outside 5% still leaves its record, and make handoff fails at the
# end, once every file is written.
$(HANDOFF_CONFIG)/layer_rc_fit.tsv: flow/layer_rc.tcl scripts/layer_rc.py $(FINAL)/qpe.def
	@mkdir -p $(@D)
	test -f $(SIGNOFF_SPEF) || { echo "handoff: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	$(PYTHON) scripts/layer_rc.py check $(FINAL)/qpe.def $(SIGNOFF_SPEF) flow/layer_rc.tcl $@.new \
	  > $(HANDOFF_CONFIG)/layer_rc_fit.log 2>&1; echo $$? > $(HANDOFF_CONFIG)/layer_rc_fit.status
	grep -q '^M7' $@.new || { cat $(HANDOFF_CONFIG)/layer_rc_fit.log; exit 1; }
	mv $@.new $@

# Degradation from stage to stage that the margins were set from
$(HANDOFF_CONFIG)/stage_margins.tsv: flow/margins.tcl flow/settings.tcl scripts/stage_margins.tcl
	@mkdir -p $(@D)
	tclsh scripts/stage_margins.tcl $(BUILD) $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Views: GDS, LEF, Liberty by corner, netlist, SPEF by corner, SDC by mode
# ----------------------------------------------------------------------------
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/qpe_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/qpe_$(corner).spef)
HANDOFF_VIEW_FILES = $(addprefix $(HANDOFF_VIEWS)/,qpe.gds qpe.lef qpe.v qpe_func.sdc qpe_shift.sdc) \
                     $(VIEW_LIBS) $(VIEW_SPEFS)
handoff-views: $(HANDOFF_VIEW_FILES)

$(HANDOFF_VIEWS)/qpe.gds: $(FINAL)/qpe.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/qpe.v: $(FINAL)/qpe.odb
	@mkdir -p $(@D)
	cp $(FINAL)/qpe.v $@

# The three corners side by side, one thread each, one corner a session,
# each timed on the SPEF that is handed off with it
$(VIEW_LIBS) $(HANDOFF_VIEWS)/qpe.lef &: $(FINAL)/qpe.odb $(VIEW_SPEFS) flow/views.tcl \
                                         constraints/qpe_func.sdc $(TECH)/tech.tcl
	@mkdir -p $(HANDOFF_VIEWS)
	@start=$$(date +%s); pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SPEF=$(abspath $(HANDOFF_VIEWS))/qpe_$$corner.spef VIEW_THREADS=1 \
	    $(RUN_LAYOUT) flow/views.tcl \
	    > $(HANDOFF_VIEWS)/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -20 $(HANDOFF_VIEWS)/views_*.log; exit 1; fi; \
	echo "views: $(VIEW_CORNERS) in $$(( $$(date +%s) - start )) s"

# Each corner's SPEF is sign-off's OpenRCX extraction of that corner, the
# parasitics that sign-off timed the block on. The layout tool's own
# extraction reads more capacitance (Cranbrook-QPE Hand-off, Section 4).
SIGNOFF_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_PARASITICS)/$(corner).spef)
SPEF_STAMPS   = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_STAMPS)/signoff_spef_$(corner))

# make signoff writes them; without them there is nothing to hand off
$(SIGNOFF_SPEFS):
	@echo "handoff: no sign-off SPEF $@; run make signoff first, whose extraction the views carry"
	@exit 1

# A stamp holds the SPEF's hash, so a sign-off run that leaves the same
# extraction redoes no view. The SPEFs are handed off only when sign-off's
# report names the final DEF, by its hash, as the layout it judged.
$(SPEF_STAMPS): $(HANDOFF_STAMPS)/signoff_spef_%: $(SIGNOFF_PARASITICS)/%.spef FORCE
	$(PYTHON) scripts/same_layout.py $(SIGNOFF_OUT)/report.json $(FINAL)/qpe.def
	$(stamp)

$(VIEW_SPEFS): $(HANDOFF_VIEWS)/qpe_%.spef: $(HANDOFF_STAMPS)/signoff_spef_%
	@mkdir -p $(@D)
	cp $(SIGNOFF_PARASITICS)/$*.spef $@

$(HANDOFF_VIEWS)/qpe_func.sdc: $(FINAL)/qpe.odb
	@mkdir -p $(@D)
	cp $(FINAL)/qpe.sdc $@

$(HANDOFF_VIEWS)/qpe_shift.sdc: $(FINAL)/qpe.odb constraints/qpe_shift.sdc flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call logged,QPE_TECH=$(abspath $(TECH)) QPE_BUILD=$(abspath $(BUILD)) QPE_THREADS=4 \
	  QPE_SDC=$(abspath constraints/qpe_shift.sdc) SDC_OUT=$(abspath $@) $(RUN_LAYOUT) flow/handoff_sdc.tcl,\
	  $(HANDOFF_VIEWS)/shift_sdc.log)

# ----------------------------------------------------------------------------
# View check: LEF pins against the DEF, Liberty arcs against the block
# ----------------------------------------------------------------------------
# One corner a session, the block timed on the SPEF that the corner's view
# was written with; the LEF is checked with SS. The bad input moves one
# LEF pin and puts one Liberty arc 20 ps off; both must be reported.
CHECK_DIR = $(HANDOFF)/check
BAD_PORT  = desc_valid

check-views: $(HANDOFF_VIEW_FILES) scripts/check_views.tcl scripts/view_top_load.tcl
	@mkdir -p $(CHECK_DIR)/bad
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_LIB=$(abspath $(HANDOFF_VIEWS))/qpe_$$corner.lib TOP_DIR=$(abspath $(CHECK_DIR))/top_$$corner \
	    $(RUN_LAYOUT) scripts/view_top_load.tcl > $(CHECK_DIR)/top_load_$$corner.log 2>&1 || \
	    { tail -3 $(CHECK_DIR)/top_load_$$corner.log; exit 1; }; \
	  grep "^view_top_load:" $(CHECK_DIR)/top_load_$$corner.log; \
	done
	@if VIEW_LIB=$(abspath $(CHECK_DIR))/bad/missing.lib TOP_DIR=$(abspath $(CHECK_DIR))/bad/top \
	    $(RUN_LAYOUT) scripts/view_top_load.tcl > $(CHECK_DIR)/bad/top_load.log 2>&1; then \
	  echo "view_top_load passed a missing view"; exit 1; fi; \
	grep "^view_top_load:" $(CHECK_DIR)/bad/top_load.log
	printf '{"inputs": {"%s": "%064d"}}\n' $(FINAL)/qpe.def 0 > $(CHECK_DIR)/bad/report.json
	! $(PYTHON) scripts/same_layout.py $(CHECK_DIR)/bad/report.json $(FINAL)/qpe.def
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  lef=""; if [ $$corner = SS ]; then lef=VIEW_LEF=$(abspath $(HANDOFF_VIEWS))/qpe.lef; fi; \
	  env $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_LIB=$(abspath $(HANDOFF_VIEWS))/qpe_$$corner.lib \
	    VIEW_SPEF=$(abspath $(HANDOFF_VIEWS))/qpe_$$corner.spef \
	    VIEW_SDC=$(abspath $(HANDOFF_VIEWS))/qpe_views_$$corner.sdc $$lef \
	    CHECK_TABLE=$(abspath $(CHECK_DIR))/views_$$corner.tsv \
	    $(RUN_LAYOUT) scripts/check_views.tcl > $(CHECK_DIR)/views_$$corner.log 2>&1 || failed=1; \
	  grep "^check_views:" $(CHECK_DIR)/views_$$corner.log || tail -5 $(CHECK_DIR)/views_$$corner.log; \
	  grep -h "FAIL$$" $(CHECK_DIR)/views_$$corner.tsv | head -5; \
	done; \
	awk -v port=$(BAD_PORT) -f tests/cases/views_pin_moved.awk $(HANDOFF_VIEWS)/qpe.lef > $(CHECK_DIR)/bad/qpe.lef; \
	awk -v port=$(BAD_PORT) -f tests/cases/views_arc_off.awk $(HANDOFF_VIEWS)/qpe_SS.lib > $(CHECK_DIR)/bad/qpe_SS.lib; \
	if $(VIEW_ENV) VIEW_CORNER=SS VIEW_LIB=$(abspath $(CHECK_DIR))/bad/qpe_SS.lib \
	    VIEW_SPEF=$(abspath $(HANDOFF_VIEWS))/qpe_SS.spef \
	    VIEW_SDC=$(abspath $(HANDOFF_VIEWS))/qpe_views_SS.sdc VIEW_LEF=$(abspath $(CHECK_DIR))/bad/qpe.lef \
	    CHECK_TABLE=$(abspath $(CHECK_DIR))/bad/views_SS.tsv \
	    $(RUN_LAYOUT) scripts/check_views.tcl > $(CHECK_DIR)/bad/views_SS.log 2>&1; then \
	  echo "check-views passed the bad views"; exit 1; fi; \
	grep "^check_views:" $(CHECK_DIR)/bad/views_SS.log; \
	if grep -P "^pin_shapes\t$(BAD_PORT)\t.*FAIL$$" $(CHECK_DIR)/bad/views_SS.tsv && \
	   grep -P "^setup\t$(BAD_PORT)\t.*FAIL$$" $(CHECK_DIR)/bad/views_SS.tsv; then \
	  echo "check-views: the moved pin and the arc 20 ps off fail, as they must"; \
	else echo "check-views: the bad views did not fail on $(BAD_PORT)"; exit 1; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# The views' output arcs with the driver's load held at the port load
# ----------------------------------------------------------------------------
view-load: scripts/view_output_load.tcl
	@for corner in $(VIEW_CORNERS); do \
	  test -f $(CHECK_DIR)/views_$$corner.tsv || { echo "view-load: no check table of $$corner, run make check-views"; exit 1; }; \
	  env $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_SPEF=$(abspath $(HANDOFF_VIEWS))/qpe_$$corner.spef \
	    VIEW_SDC=$(abspath $(HANDOFF_VIEWS))/qpe_views_$$corner.sdc \
	    CHECK_TABLE=$(abspath $(CHECK_DIR))/views_$$corner.tsv LOAD_TABLE=$(abspath $(CHECK_DIR))/load_$$corner.tsv \
	    $(RUN_LAYOUT) scripts/view_output_load.tcl > $(CHECK_DIR)/load_$$corner.log 2>&1 || \
	    { tail -5 $(CHECK_DIR)/load_$$corner.log; exit 1; }; \
	  grep "^view_output_load:" $(CHECK_DIR)/load_$$corner.log; \
	done
	@if env $(VIEW_ENV) VIEW_CORNER=SS VIEW_SPEF=$(abspath $(HANDOFF_VIEWS))/qpe_SS.spef \
	    VIEW_SDC=$(abspath $(HANDOFF_VIEWS))/qpe_views_SS.sdc \
	    CHECK_TABLE=$(abspath $(CHECK_DIR))/bad/missing.tsv LOAD_TABLE=$(abspath $(CHECK_DIR))/bad/load_SS.tsv \
	    $(RUN_LAYOUT) scripts/view_output_load.tcl > $(CHECK_DIR)/bad/load_SS.log 2>&1; then \
	  echo "view-load passed a missing check table"; exit 1; fi; \
	grep "^view_output_load:" $(CHECK_DIR)/bad/load_SS.log; \
	echo "view-load: a missing check table fails, as it must"
