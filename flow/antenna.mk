# ----------------------------------------------------------------------------
# antenna.mk    Strict antenna check of a final GDS
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3

ANTENNA_GDS       ?= $(or $(FLOW_FINAL_DIR),$(FLOW_DIR)/final)/$(DESIGN).gds
ANTENNA_THREADS   ?= 2
ANTENNA_ACCEPTED  := 220
ANTENNA_KIT_DECKS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The output folder is named after the GDS and the folders above it that are
# not the build's own (build/eco/flow/final/peqt.gds gives peqt_eco)
antenna_base  = $(basename $(notdir $(ANTENNA_GDS)))
antenna_tags  = $(filter-out . build flow final $(antenna_base),$(subst /, ,$(dir $(ANTENNA_GDS))))
antenna_empty :=
antenna_space := $(antenna_empty) $(antenna_empty)
ANTENNA_NAME  ?= $(subst $(antenna_space),_,$(strip $(antenna_base) $(antenna_tags)))
ANTENNA_DIR   ?= build/antenna/$(ANTENNA_NAME)

ANTENNA_BAD_DIR := build/antenna/bad

.PHONY: antenna-strict antenna-strict-bad antenna_force

# ============================================================================
# Strict deck
# ============================================================================

# The copy gives no gate the relaxed limit of a protected one, and drops a
# layer's area from a gate's ratio only where the net, as far as that layer,
# already reaches a diode or a driver. A diode that only a higher metal joins
# thus protects nothing below it. The kit's last forget is taken out, because
# the worst-ratio search appended after it still reads the gates.
antenna_strict_edits = \
  -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" \
  -e '/^ar_all_layers.forget$$/d'

antenna_strict_marks = "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '"

# Writes the strict deck $(1), with the scripts $(2) ahead of the
# worst-ratio search, touching it only when its content changes
# The copy is written under a name of its own process and moved in place
# only when it differs, as several makes of one layout can write it at once
define antenna_deck
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$.new; \
	sed $(antenna_strict_edits) $(ANTENNA_KIT_DECKS)/antenna.drc > $$new; \
	for mark in $(antenna_strict_marks); do \
	  test "$$(grep -cF "$$mark" $$new)" = 1 \
	    || { echo "antenna-strict: the kit's deck no longer takes the edit giving $$mark"; rm -f $$new; exit 1; }; \
	done; \
	if grep -q '^ar_all_layers.forget' $$new; then \
	  echo "antenna-strict: the kit's deck still forgets the gates before the worst-ratio search"; rm -f $$new; exit 1; \
	fi; \
	cat $(2) scripts/antenna_worst.drc >> $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# ============================================================================
# Run and report
# ============================================================================

# Runs the deck in folder $(2) on GDS $(1) with $(3) threads. run.txt records
# the hash of the GDS as read, so that the report refuses one changed since.
# KLayout can end with status 0 after an error, hence the look at its log.
define antenna_run
	@echo "antenna-strict: $(1), $(3) threads"
	@rm -f $(2)/antenna.lyrdb $(2)/run.txt
	@{ echo "gds $(1)"; \
	   echo "sha256 $$(sha256sum < $(1) | cut -d' ' -f1)"; \
	   echo "threads $(3)"; \
	   echo "klayout $$(klayout -b -v | cut -d' ' -f2)"; } > $(2)/run.new
	@/usr/bin/time -a -o $(2)/run.new -f 'seconds %e\nmemory_kb %M' \
	  klayout -b -r $(2)/strict.drc -rd input=$(abspath $(1)) -rd report=$(abspath $(2))/antenna.lyrdb.new \
	  -rd threads=$(3) > $(2)/antenna.log 2>&1 \
	  || { tail -20 $(2)/antenna.log; rm -f $(2)/antenna.lyrdb.new; exit 1; }
	@if grep -q '^ERROR' $(2)/antenna.log || ! test -s $(2)/antenna.lyrdb.new; then \
	  grep -A5 '^ERROR' $(2)/antenna.log; echo "antenna-strict: the deck did not finish"; \
	  rm -f $(2)/antenna.lyrdb.new; exit 1; \
	fi
	@mv $(2)/run.new $(2)/run.txt
	@mv $(2)/antenna.lyrdb.new $(2)/antenna.lyrdb
endef

# Judges the run in folder $(2) on GDS $(1), keeping the report
antenna_report = $(PYTHON_EXE) scripts/antenna_report.py --gds $(1) --run $(2)/run.txt --log $(2)/antenna.log \
  --accepted $(ANTENNA_ACCEPTED) $(2)/antenna.lyrdb > $(2)/report.txt 2>&1

$(ANTENNA_DIR)/strict.drc: antenna_force
	$(call antenna_deck,$@)

# The GDS is read as it stands and never remade here. Its hash decides
# whether the deck runs again.
$(ANTENNA_DIR)/gds.sha256: antenna_force
	@mkdir -p $(@D)
	@test -s $(ANTENNA_GDS) || { echo "antenna-strict: no GDS at $(ANTENNA_GDS)"; exit 1; }
	@sha256sum < $(ANTENNA_GDS) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_DIR)/strict.drc $(ANTENNA_DIR)/gds.sha256
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_DIR),$(ANTENNA_THREADS))

# The antenna stage's copy, which also lists every gate at or above the
# margin that the stage is given
$(ROUTE_ANTENNA_DECK): antenna_force
	$(call antenna_deck,$@,scripts/antenna_margin.drc)

antenna_force:

antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb
	@$(call antenna_report,$(ANTENNA_GDS),$(ANTENNA_DIR)); status=$$?; cat $(ANTENNA_DIR)/report.txt; exit $$status

# ============================================================================
# Bad input
# ============================================================================

# Four gates of known ratio (antenna_bad_gds.py): the check must refuse the
# two above 220, one of them protected only through Metal2, let the one at
# 210 stand, and fail for nothing else
antenna_bad_gds := $(ANTENNA_BAD_DIR)/antenna_bad.gds

antenna-strict-bad:
	@mkdir -p $(ANTENNA_BAD_DIR)
	@$(PYTHON_EXE) scripts/antenna_bad_gds.py $(antenna_bad_gds) > /dev/null
	$(call antenna_deck,$(ANTENNA_BAD_DIR)/strict.drc)
	$(call antenna_run,$(antenna_bad_gds),$(ANTENNA_BAD_DIR),1)
	@if $(call antenna_report,$(antenna_bad_gds),$(ANTENNA_BAD_DIR)); then \
	  cat $(ANTENNA_BAD_DIR)/report.txt; echo "antenna-strict: the check passed gates far above $(ANTENNA_ACCEPTED)"; exit 1; \
	fi
	@grep '^FAIL' $(ANTENNA_BAD_DIR)/report.txt | diff - <(echo "FAIL metal ratio above $(ANTENNA_ACCEPTED): 2 gates, worst 300.80") \
	  && grep -q '^  At or above 200  *3$$' $(ANTENNA_BAD_DIR)/report.txt \
	  || { cat $(ANTENNA_BAD_DIR)/report.txt; echo "antenna-strict: the bad GDS failed for another reason"; exit 1; }
	@echo "antenna-strict: the two gates above $(ANTENNA_ACCEPTED) are refused, as they must be"
