# ----------------------------------------------------------------------------
# defects.mk    Port-level tests of three mended RTL defects
# ----------------------------------------------------------------------------

include tools/defects_sim.mk

BUILD_DIR ?= build

DEFECTS_DIR     ?= $(BUILD_DIR)/defects
DEFECTS_BENCH   := tb/defects/peqt_defects_tb.sv
DEFECTS_PATCH   := tb/defects/unmended.patch
DEFECTS_TESTS   := reset_steer error_sign busy_gap
DEFECTS_DESIGNS := peqt peqt2
DEFECTS_CASES   := tb/defects/reset_steer_burst.hex tb/defects/error_sign_words.hex \
                   tb/defects/error_sign_result.hex tb/defects/busy_gap_bursts.hex tb/defects/busy_gap_plan.hex

# Sets files to the RTL files of $$design from its design file, with rtl/
# read from the folder $(1)
defects_files = case $$design in peqt) design_file=design.json ;; *) design_file=$$design/design.json ;; esac; \
  files=$$(python3 -c 'import json, sys; \
    print(" ".join(sys.argv[2] + name[4:] if name.startswith("rtl/") else name \
                   for name in json.load(open(sys.argv[1]))["files"]))' $$design_file $(1)) || exit 1

# Runs every test of both designs on the RTL folder $(1) with logs in $(2).
# A run passes on exit 0 with its own DEFECT PASS line and no failed check.
# Prints one line per run and sets failed to the number of failed runs.
defects_runs = failed=0; \
  for design in $(DEFECTS_DESIGNS); do \
    $(call defects_files,$(1)); \
    for test in $(DEFECTS_TESTS); do \
      start=$$SECONDS; \
      $(call defects_sim_run,$(DEFECTS_BENCH),$(2)); \
      log=$(2)/$$design.$$test.log; seconds=$$(( SECONDS - start )); \
      if [ $$exit_code -eq 0 ] && grep -q "^DEFECT PASS $$test:" $$log && ! grep -q '^DEFECT \(CHECK\|SETUP\|FAIL\)' $$log; then \
        printf 'PASS  %-12s %-6s (%d s)  %s\n' $$test $$design $$seconds "$$(grep -m1 "^DEFECT PASS" $$log | cut -d' ' -f4-)"; \
      else \
        reason=$$(grep -m1 '^DEFECT \(CHECK\|SETUP\)' $$log | cut -d' ' -f2-); \
        printf 'FAIL  %-12s %-6s (%d s, exit %d)  %s\n' $$test $$design $$seconds $$exit_code "$${reason:-no check ran, see $$log}"; \
        failed=$$(( failed + 1 )); \
      fi; \
    done; \
  done

.PHONY: defect-tests defect-tests-unmended

# ============================================================================
# Tests on the RTL as it is
# ============================================================================

defect-tests:
	@for case in $(DEFECTS_CASES); do [ -f $$case ] || { echo "defect-tests: $$case is missing"; exit 1; }; done
	@$(call defects_runs,rtl/,$(DEFECTS_DIR)/rtl); \
	if [ $$failed -ne 0 ]; then echo "defect-tests: $$failed of 6 runs failed"; exit 1; fi; \
	echo "defect-tests: every test passed on both designs"

# ============================================================================
# Tests on a copy of the RTL with the mends taken back
# ============================================================================

# Each test must fail there on its own check, so a build error or a setup
# failure does not count as the defect being seen. The patch takes back the
# mends of the three defects.
defect-tests-unmended:
	@for case in $(DEFECTS_CASES); do [ -f $$case ] || { echo "defect-tests-unmended: $$case is missing"; exit 1; }; done
	@rm -rf $(DEFECTS_DIR)/unmended/rtl
	@mkdir -p $(DEFECTS_DIR)/unmended
	@cp -r rtl $(DEFECTS_DIR)/unmended/rtl
	@patch -s -p1 -d $(DEFECTS_DIR)/unmended < $(DEFECTS_PATCH) \
	  || { echo "defect-tests-unmended: the patch does not apply"; exit 1; }
	@if diff -rq rtl $(DEFECTS_DIR)/unmended/rtl > /dev/null; then \
	  echo "defect-tests-unmended: the patched copy equals rtl/"; exit 1; fi
	@$(call defects_runs,$(DEFECTS_DIR)/unmended/rtl/,$(DEFECTS_DIR)/unmended); \
	wrong=0; \
	for design in $(DEFECTS_DESIGNS); do \
	  for test in $(DEFECTS_TESTS); do \
	    log=$(DEFECTS_DIR)/unmended/$$design.$$test.log; \
	    if grep -q '^DEFECT PASS' $$log || ! grep -q "^DEFECT CHECK $$test:" $$log || grep -q '^DEFECT SETUP' $$log \
	       || ! grep -q "^DEFECT FAIL $$test:" $$log; then \
	      echo "defect-tests-unmended: $$test on $$design did not fail on its own check"; wrong=$$(( wrong + 1 )); \
	    fi; \
	  done; \
	done; \
	if [ $$wrong -ne 0 ]; then exit 1; fi; \
	echo "defect-tests-unmended: every test failed on the unmended copy of both designs, each on its own check"
