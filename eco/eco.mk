# ----------------------------------------------------------------------------
# eco.mk    Sources, synthesis and unit benches of the ECO revision
# ----------------------------------------------------------------------------

# The one-lane block's ECO builds in build/eco, the derivative's in its own
# build folder. The derivative takes the same patches, then its own, and
# its top and benches are generated again from the patched one-lane files.
ECO_DIR    := $(if $(filter peqt,$(DESIGN)),build/eco,$(BUILD_DIR)/eco)
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_UNITS  := $(ECO_DIR)/units
ECO_SEEDS  ?= 1 2 3
ECO_LANES  := $(if $(filter peqt,$(DESIGN)),1,2)

ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(if $(filter peqt,$(DESIGN)),,$(sort $(wildcard eco/$(DESIGN)/*.patch)))
ECO_DERIVE  := $(if $(filter peqt,$(DESIGN)),,derive_rtl derive_bench derive_xcheck derive_scan)

eco_folders := rtl tb tests model constraints
eco_find     = find $(eco_folders) -type f ! -path '*/__pycache__/*' ! -path '*/obj_dir/*' ! -name '*.pyc'

.PHONY: eco-source eco-synth eco-units eco-rtl-bad eco-force

eco-force:

# ============================================================================
# Patched copy of the sources
# ============================================================================

# The stamp holds a hash of every copied file, the patches and this file. It
# is rewritten only when that hash changes, so the copy is redone on a change
# of content and never on a date alone.
$(ECO_DIR)/source.sha: eco-force
	@mkdir -p $(@D)
	@{ $(eco_find) | LC_ALL=C sort | xargs sha256sum; \
	   sha256sum $(sort design.json $(DESIGN_FILE)) eco/eco.mk $(ECO_PATCHES) \
	     $(if $(ECO_DERIVE),scripts/derive_top.py peqt2/function.mk); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The copy is built beside the old one and moved into place only once every
# patch has applied, so a failed patch leaves no half-patched copy behind.
$(ECO_SOURCE)/$(DESIGN_FILE): $(ECO_DIR)/source.sha
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@$(eco_find) | xargs cp --parents -t $(ECO_SOURCE).new
	@cp --parents $(sort design.json $(DESIGN_FILE)) $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SOURCE).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > $(ECO_DIR)/$$(basename $$patch .patch).log 2>&1 \
	    || { cat $(ECO_DIR)/$$(basename $$patch .patch).log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@$(foreach options,$(ECO_DERIVE),(cd $(ECO_SOURCE).new && python3 $(abspath scripts/derive_top.py) $($(options))) || exit 1;)
	@rm -rf $(ECO_SOURCE)
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)
	@touch $@

# Sign-off resolves the paths of a design file from the project root, so the
# copy's design file is rewritten with paths into the copy. The specification
# and the flow settings are not copied and keep the base's paths.
$(ECO_DESIGN): $(ECO_SOURCE)/$(DESIGN_FILE)
	@python3 -c 'import json, sys; \
	  root = sys.argv[2]; \
	  design = json.load(open(sys.argv[1])); \
	  bench = design["bench"]; \
	  into = lambda paths: [root + "/" + path for path in paths]; \
	  design["files"] = into(design["files"]); \
	  design["inc"] = into(design["inc"]); \
	  bench["files"] = into(bench["files"]); \
	  bench["inc"] = into(bench["inc"]); \
	  bench["data"] = into(bench["data"]); \
	  design["model"] = root + "/" + design["model"]; \
	  design["flow"]["sdc"] = into(design["flow"]["sdc"]); \
	  open(sys.argv[3], "w").write(json.dumps(design, indent=2) + "\n")' \
	  $< $(ECO_SOURCE) $@
	@echo "eco: sources in $(ECO_SOURCE), design file $@"

eco-source: $(ECO_DESIGN)

# ============================================================================
# Synthesis
# ============================================================================

# The base's own synthesis rule, on the copy's files in design.json order
eco_rtl_files = python3 -c 'import json, sys; \
  print(" ".join(sys.argv[2] + "/" + path for path in json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SOURCE)/$(DESIGN_FILE) $(ECO_SOURCE)

eco-synth: eco-source
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR)/flow FLOW_THREADS=4 \
	  FLOW_RTL="$$($(eco_rtl_files))" synth
	@for name in cells registers; do \
	  eco=$$(awk -v name=$$name '$$1 == name { print $$2 }' $(ECO_DIR)/flow/1_synth.results); \
	  base=$$(awk -v name=$$name '$$1 == name { print $$2 }' $(FLOW_DIR)/1_synth.results 2>/dev/null); \
	  echo "eco: $$name $$eco, base $${base:-not built}"; \
	done

# ============================================================================
# Unit benches
# ============================================================================

# Build the arbiter bench on the arbiter $(1) in the folder $(2), and run it
# once a seed; status is 0 only when every seed passed
eco_arbiter_run = mkdir -p $(2); status=0; \
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top peqt_tap_arbiter_tb -Mdir $(2)/obj -o peqt_tap_arbiter_tb \
       $(1) $(ECO_SOURCE)/tb/unit/peqt_tap_arbiter_tb.sv > $(2)/build.log 2>&1; then \
    tail -20 $(2)/build.log; echo "FAIL: build of peqt_tap_arbiter_tb"; status=1; \
  else \
    for seed in $(ECO_SEEDS); do \
      timeout 120 $(2)/obj/peqt_tap_arbiter_tb +seed=$$seed > $(2)/seed$$seed.log 2>&1; \
      if [ "$$(grep -v '^- ' $(2)/seed$$seed.log | tail -1)" = "BENCH PASS" ] \
         && ! grep -q ERROR $(2)/seed$$seed.log; then \
        echo "pass: peqt_tap_arbiter_tb +seed=$$seed"; \
      else \
        grep -m5 -E 'ERROR|BENCH' $(2)/seed$$seed.log; \
        echo "FAIL: peqt_tap_arbiter_tb +seed=$$seed (log $(2)/seed$$seed.log)"; status=1; \
      fi; \
    done; \
  fi

# Every bench runs even when an earlier one fails, and the target fails if
# any of them did. The trainer runs with the one lane that is built.
eco-units: eco-source
	@mkdir -p $(ECO_UNITS)
	@failed=""; \
	$(call eco_arbiter_run,$(ECO_SOURCE)/rtl/peqt_tap_arbiter.sv,$(ECO_UNITS)/arbiter); \
	[ $$status -eq 0 ] || failed="$$failed arbiter"; \
	BUILD=$(abspath $(ECO_UNITS))/store JOBS=2 $(ECO_SOURCE)/tb/unit/run_store.sh \
	  || failed="$$failed store"; \
	BUILD_DIR=$(abspath $(ECO_UNITS))/regs $(ECO_SOURCE)/tb/unit/run_regs.sh $(ECO_SEEDS) \
	  || failed="$$failed regs"; \
	TRAINER_BUILD=$(abspath $(ECO_UNITS))/trainer $(ECO_SOURCE)/tb/unit/run_trainer.sh $(ECO_LANES) \
	  || failed="$$failed trainer"; \
	ACCESS_DEFINES=+define+ECO_REVISION BUILD_DIR=$(abspath $(ECO_UNITS))/access $(ECO_SOURCE)/tb/unit/run_access.sh || failed="$$failed access"; \
	if [ -n "$$failed" ]; then echo "eco: unit benches failed:$$failed"; exit 1; fi; \
	echo "eco: every unit bench passed on the ECO sources"

# ============================================================================
# Unit bench on wrong arbiters
# ============================================================================

# Each variant is one edit of the patched arbiter, which the arbiter bench
# must refuse with the message that names the fault: granted after one
# refused cycle, and no stall of write-back. The tap store benches below
# take the same edits.
eco_bad_dir := $(ECO_DIR)/bad
eco_comma   := ,

eco_edit_wait_one := s/(tap_wait == 2'd2)/(tap_wait == 2'd1)/
eco_edit_no_stall := /assign writeback_grants/,/;/s/^ *& ~tap_priorities;/ ;/

# Edit the patched arbiter with sed program $(2) into variant $(1), run the
# bench on it and look for message $(3)
eco_bad_variant = mkdir -p $(eco_bad_dir)/$(1); \
  sed "$(2)" $(ECO_SOURCE)/rtl/peqt_tap_arbiter.sv > $(eco_bad_dir)/$(1)/peqt_tap_arbiter.sv; \
  if cmp -s $(ECO_SOURCE)/rtl/peqt_tap_arbiter.sv $(eco_bad_dir)/$(1)/peqt_tap_arbiter.sv; then \
    echo "eco: no line found to edit for $(1)"; exit 1; \
  fi; \
  { $(call eco_arbiter_run,$(eco_bad_dir)/$(1)/peqt_tap_arbiter.sv,$(eco_bad_dir)/$(1)); } > $(eco_bad_dir)/$(1).log; \
  if [ $$status -eq 0 ]; then \
    cat $(eco_bad_dir)/$(1).log; echo "eco: the arbiter bench passed the $(1) arbiter"; exit 1; \
  fi; \
  if ! grep -q '$(3)' $(eco_bad_dir)/$(1)/seed*.log; then \
    cat $(eco_bad_dir)/$(1).log; echo "eco: the $(1) arbiter failed for another reason"; exit 1; \
  fi; \
  echo "eco: the $(1) arbiter is refused, as it must be"

eco-rtl-bad: eco-source
	@$(call eco_bad_variant,wait-one,$(eco_edit_wait_one),granted in its cycle 2$(eco_comma) not its third)
	@$(call eco_bad_variant,no-stall,$(eco_edit_no_stall),write-back not stalled)

# ============================================================================
# Tap store benches on wrong tap stores
# ============================================================================

.PHONY: eco-bench-bad

# The ECO revision's tap store benches must refuse the base RTL, whose
# arbiter holds a read until write-back lets go, and each wrong ECO arbiter
# below, with the message that names the fault
eco_bench_bad_dir := $(ECO_DIR)/bench_bad
eco_store_sram    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
eco_store_rtl     := peqt_pkg.sv peqt_tapstore.sv peqt_tap_arbiter.sv peqt_result_port.sv peqt_tap_bank.sv \
                     peqt_clock_gate.sv

# Build bench $(1) on the RTL folder $(2) in folder $(3), run it on seed 1
# and require it to fail with message $(4). A bench that does not build
# fails the target.
eco_store_refuses = mkdir -p $(3); \
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --output-split 0 --output-split-cfuncs 0 +define+FUNCTIONAL --top $(1)_tb -Mdir $(3)/obj -o $(1)_tb \
       $(addprefix $(2)/,$(eco_store_rtl)) $(ECO_SOURCE)/tb/unit/sg13g2_slgcp_1.v \
       $(eco_store_sram)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(eco_store_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(ECO_SOURCE)/tb/unit/$(1)_tb.sv > $(3)/build.log 2>&1; then \
    tail -20 $(3)/build.log; echo "eco: $(1)_tb does not build on $(2)"; exit 1; \
  fi; \
  timeout 300 $(3)/obj/$(1)_tb +seed=1 > $(3)/run.log 2>&1; \
  if [ "$$(grep -v '^- ' $(3)/run.log | tail -1)" = "BENCH PASS" ] && ! grep -q ERROR $(3)/run.log; then \
    echo "eco: $(1)_tb passed on $(2)"; exit 1; \
  fi; \
  if ! grep -q '$(4)' $(3)/run.log; then \
    grep -m5 -E 'ERROR|BENCH' $(3)/run.log; echo "eco: $(1)_tb failed on $(2) for another reason"; exit 1; \
  fi; \
  echo "eco: $(1)_tb refuses $(2), as it must"

# Copy of the ECO RTL whose arbiter is edited by sed program $(2)
eco_wrong_arbiter = rm -rf $(eco_bench_bad_dir)/$(1)/rtl; mkdir -p $(eco_bench_bad_dir)/$(1); \
  cp -r $(ECO_SOURCE)/rtl $(eco_bench_bad_dir)/$(1)/rtl; \
  sed "$(2)" $(ECO_SOURCE)/rtl/peqt_tap_arbiter.sv > $(eco_bench_bad_dir)/$(1)/rtl/peqt_tap_arbiter.sv; \
  if cmp -s $(ECO_SOURCE)/rtl/peqt_tap_arbiter.sv $(eco_bench_bad_dir)/$(1)/rtl/peqt_tap_arbiter.sv; then \
    echo "eco: no line found to edit for $(1)"; exit 1; \
  fi

# Wrong arbiters beside the two above: priority during initialization,
# priority over compounding, refused cycles kept through a reset, and
# refused cycles counted without a claim
eco_edit_init           := /assign tap_priority /,/;/s/& ~init_busy/\& 1'b1/
eco_edit_compounding    := /assign tap_priority /,/;/s/ & ~previous_requests)/)/
eco_edit_reset          := /if (!rst_n) begin/{n;s/tap_wait <= '0;/tap_wait <= tap_wait;/}
eco_edit_held           := s/assign tap_held     = |(tap_requests & writeback_claims);/assign tap_held     = |tap_requests;/

eco-bench-bad: eco-source
	@$(call eco_store_refuses,peqt_tapstore_eco,rtl,$(eco_bench_bad_dir)/base/eco,not granted in its third cycle under the write-back claim)
	@$(call eco_store_refuses,peqt_tapstore,rtl,$(eco_bench_bad_dir)/base/store,same-bank tap read waited for the twelfth word)
	@$(call eco_wrong_arbiter,wait-one,$(eco_edit_wait_one))
	@$(call eco_store_refuses,peqt_tapstore_eco,$(eco_bench_bad_dir)/wait-one/rtl,$(eco_bench_bad_dir)/wait-one/eco,read between words: granted in cycle 1)
	@$(call eco_store_refuses,peqt_tapstore,$(eco_bench_bad_dir)/wait-one/rtl,$(eco_bench_bad_dir)/wait-one/store,claim after 1 refused cycles)
	@$(call eco_wrong_arbiter,no-stall,$(eco_edit_no_stall))
	@$(call eco_store_refuses,peqt_tapstore_eco,$(eco_bench_bad_dir)/no-stall/rtl,$(eco_bench_bad_dir)/no-stall/eco,write-back not stalled in the cycle of a forced tap read)
	@$(call eco_wrong_arbiter,init,$(eco_edit_init))
	@$(call eco_store_refuses,peqt_tapstore_eco,$(eco_bench_bad_dir)/init/rtl,$(eco_bench_bad_dir)/init/eco,granted during initialization)
	@$(call eco_wrong_arbiter,compounding,$(eco_edit_compounding))
	@$(call eco_store_refuses,peqt_tapstore_eco,$(eco_bench_bad_dir)/compounding/rtl,$(eco_bench_bad_dir)/compounding/eco,granted while compounding has its bank)
	@$(call eco_wrong_arbiter,reset,$(eco_edit_reset))
	@$(call eco_store_refuses,peqt_tapstore_eco,$(eco_bench_bad_dir)/reset/rtl,$(eco_bench_bad_dir)/reset/eco,with one refused cycle: granted in cycle 481)
	@$(call eco_wrong_arbiter,held,$(eco_edit_held))
	@$(call eco_store_refuses,peqt_tapstore_eco,$(eco_bench_bad_dir)/held/rtl,$(eco_bench_bad_dir)/held/eco,with one refused cycle: granted in cycle 480)
