# ----------------------------------------------------------------------------
# turnaround.mk    Turnaround paths on the routed layout and in the bench
# ----------------------------------------------------------------------------

TURNAROUND_DIR       ?= $(BUILD_DIR)/turnaround
TURNAROUND_BENCH_DIR ?= build/turnaround/bench
TURNAROUND_SPEF      := $(FLOW_DIR)/11_droute.spef

# Lanes of the top, as its RTL gives them
turnaround_lanes = $(shell sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/$(DESIGN).sv)

# ============================================================================
# Routed paths
# ============================================================================

# The route stage writes its nominal extraction beside its database
$(TURNAROUND_SPEF): $(FLOW_DIR)/11_droute.odb ;

# $(1) DEF, $(2) report, $(3) log
turnaround_report = FLOW_SETTINGS=$(FLOW_SETTINGS) ROUTE_SETTINGS=$(ROUTE_SETTINGS) \
  TURNAROUND_DEF=$(1) TURNAROUND_SPEF=$(TURNAROUND_SPEF) TURNAROUND_OUT=$(2) \
  TURNAROUND_LANES=$(turnaround_lanes) \
  openroad -threads 3 -no_splash -exit scripts/turnaround_report.tcl > $(3) 2>&1

$(TURNAROUND_DIR)/turnaround.txt: $(FLOW_DIR)/12_final.def $(TURNAROUND_SPEF) scripts/turnaround_report.tcl \
    $(FLOW_SDC_FUNC) $(FLOW_SETTINGS) $(ROUTE_SETTINGS) rtl/$(DESIGN).sv
	@mkdir -p $(@D)
	@test -n "$(turnaround_lanes)" || { echo "turnaround: no LANES parameter in rtl/$(DESIGN).sv"; exit 1; }
	@$(call turnaround_report,$<,$@.new,$(@D)/turnaround.log) \
	  || { grep -E '^(FAIL|Error)' $(@D)/turnaround.log || tail -5 $(@D)/turnaround.log; rm -f $@.new; exit 1; }
	@test -s $@.new || { echo "turnaround: no report written"; exit 1; }
	@mv $@.new $@
	@sed -n '/^# lanes/p;/^# the block/p;/^class/,/^$$/p' $@

# The report on a copy of the layout whose reduction registers carry
# another name. Every lane's accumulator class must fail on them alone.
turnaround-report-bad: $(FLOW_DIR)/12_final.def $(TURNAROUND_SPEF) | $(TURNAROUND_DIR)/turnaround.txt
	@mkdir -p $(TURNAROUND_DIR)/bad
	@sed 's/u_trainer\.u_scalar\.reduction\\\[/u_trainer.u_scalar.summand\\[/g' $< > $(TURNAROUND_DIR)/bad/renamed.def
	@if cmp -s $< $(TURNAROUND_DIR)/bad/renamed.def; then echo "turnaround: no reduction register found to rename"; exit 1; fi
	@if $(call turnaround_report,$(TURNAROUND_DIR)/bad/renamed.def,$(TURNAROUND_DIR)/bad/renamed.txt,$(TURNAROUND_DIR)/bad/renamed.log); then \
	  echo "turnaround: the report passed a layout without reduction registers"; exit 1; \
	fi
	@for lane in $$(seq 0 $$(( $(turnaround_lanes) - 1 ))); do \
	  grep -q "^FAIL class/unmatched: Lane $$lane accumulator, reduction: .*reduction" $(TURNAROUND_DIR)/bad/renamed.log \
	    || { echo "turnaround: lane $$lane's accumulator class did not fail on the renamed registers"; exit 1; }; \
	done
	@if grep '^FAIL' $(TURNAROUND_DIR)/bad/renamed.log | grep -qv 'accumulator, reduction: .*reduction'; then \
	  echo "turnaround: the renamed layout failed on more than the reduction registers"; exit 1; \
	fi
	@rm -f $(TURNAROUND_DIR)/bad/renamed.def
	@echo "turnaround: a layout without reduction registers is refused, as it must be"

# ============================================================================
# Bench
# ============================================================================

turnaround_bench_sources := tb/unit/run_turnaround.sh tb/unit/turnaround_tb.sv tb/unit/trainer_tb.sv \
  $(filter-out rtl/peqt.sv rtl/peqt2.sv,$(wildcard rtl/*.sv)) $(wildcard tests/cases/workload/*.hex)

# Both widths of the trainer, with the limit of the specification
$(TURNAROUND_BENCH_DIR)/bench.log: $(turnaround_bench_sources)
	@mkdir -p $(@D)
	@TURNAROUND_BUILD=$(abspath $(@D)) tb/unit/run_turnaround.sh 2 1 > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The two-lane bench with a limit one cycle under its own worst, which
# every turnaround must then break
turnaround-bench-bad: $(TURNAROUND_BENCH_DIR)/bench.log
	@worst=$$(sed -n 's/^turnaround: worst \([0-9][0-9]*\) cycles from the accumulator register.*/\1/p' \
	  $(TURNAROUND_BENCH_DIR)/lanes2/run.log); \
	if [ -z "$$worst" ]; then echo "turnaround: no worst turnaround in the two-lane log"; exit 1; fi; \
	limit=$$(( worst - 1 )); \
	if TURNAROUND_BUILD=$(abspath $(TURNAROUND_BENCH_DIR)) TURNAROUND_LOG=bad.log \
	   TURNAROUND_ARGS=+turnaround_limit=$$limit tb/unit/run_turnaround.sh 2 > $(TURNAROUND_BENCH_DIR)/bad.log 2>&1; then \
	  echo "turnaround: the bench passed a limit of $$limit cycles"; exit 1; \
	fi; \
	log=$(TURNAROUND_BENCH_DIR)/lanes2/bad.log; \
	grep -q "^ERROR turnaround .*: $$worst cycles .*over the limit of $$limit$$" $$log \
	  || { echo "turnaround: the bench failed for another reason, see $$log"; exit 1; }; \
	if grep '^ERROR' $$log | grep -qv "over the limit of $$limit$$"; then \
	  echo "turnaround: the bench failed on more than the limit, see $$log"; exit 1; \
	fi; \
	echo "turnaround: a limit of $$limit cycles is refused, as it must be"

# ============================================================================
# Targets
# ============================================================================

.PHONY: turnaround-report turnaround-report-bad turnaround-bench turnaround-bench-bad

turnaround-report: $(TURNAROUND_DIR)/turnaround.txt turnaround-report-bad

turnaround-bench: $(TURNAROUND_BENCH_DIR)/bench.log turnaround-bench-bad
