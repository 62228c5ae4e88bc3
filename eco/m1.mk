# ----------------------------------------------------------------------------
# m1.mk    Sources and benches of the metal-only revisions base-m1 and eco-m1
# ----------------------------------------------------------------------------

# The metal-only fix (eco/m1/rtl.patch) goes on the base RTL (base-m1) and on
# the ECO's (eco-m1), each in a patched copy built as eco.mk builds the
# ECO's: the one-lane block's in build/m1, the derivative's in its own build
# folder, where its top and benches are generated again after the patches.
# The patches live in eco/m1/, out of reach of eco.mk's eco/*.patch.
# Needs eco.mk (ECO_PATCHES, ECO_DERIVE, eco_find) and tools/peqt2_sim.mk.
M1_DIR         := $(if $(filter peqt,$(DESIGN)),build/m1,$(BUILD_DIR)/m1)
M1_RTL_PATCH   := eco/m1/rtl.patch
M1_BENCH_PATCH := eco/m1/bench.patch
M1_SEEDS       ?= 1 2
M1_UNITS       ?= access bad store
M1_REVISIONS   := base eco

# Patches of each copy, in order. The unfixed copies take the bench patch
# alone, so that the metal revisions' bench runs on the unpatched RTL of
# each revision.
m1_patches_base         := $(M1_RTL_PATCH) $(M1_BENCH_PATCH)
m1_patches_eco          := $(ECO_PATCHES) $(M1_RTL_PATCH) $(M1_BENCH_PATCH)
m1_patches_unfixed-base := $(M1_BENCH_PATCH)
m1_patches_unfixed-eco  := $(ECO_PATCHES) $(M1_BENCH_PATCH)

# The access bench takes the ECO's expectations (+define+ECO_REVISION) on
# the eco copies, as eco-units does

.PHONY: m1-source m1-units m1-bench-unfixed m1-bench-bad m1-bench-top

# ============================================================================
# Patched copies of the sources
# ============================================================================

# The stamp holds a hash of every copied file, the copy's patches and the
# make files. It is rewritten only when that hash changes, so a copy is
# redone on a change of content and never on a date alone.
$(M1_DIR)/%/source.sha: eco-force
	@mkdir -p $(@D)
	@{ $(eco_find) | LC_ALL=C sort | xargs sha256sum; \
	   sha256sum $(sort design.json $(DESIGN_FILE)) eco/eco.mk eco/m1.mk eco/m1/access_checks.sh $(m1_patches_$*) \
	     $(if $(ECO_DERIVE),scripts/derive_top.py peqt2/function.mk); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# The copy is built beside the old one and moved into place only once every
# patch has applied with no fuzz, so a failed patch leaves no half-patched
# copy behind
$(M1_DIR)/%/source/$(DESIGN_FILE): $(M1_DIR)/%/source.sha
	@test -n "$(m1_patches_$*)" || { echo "m1: no copy named $*"; exit 1; }
	@rm -rf $(M1_DIR)/$*/source.new
	@mkdir -p $(M1_DIR)/$*/source.new
	@$(eco_find) | xargs cp --parents -t $(M1_DIR)/$*/source.new
	@cp --parents $(sort design.json $(DESIGN_FILE)) $(M1_DIR)/$*/source.new/
	@for patch in $(m1_patches_$*); do \
	  log=$(M1_DIR)/$*/$$(echo $${patch#eco/} | sed 's|/|_|g; s|\.patch$$||').log; \
	  echo "m1: $*: applying $$patch"; \
	  patch -d $(M1_DIR)/$*/source.new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "m1: $$patch does not apply to the $* copy"; exit 1; }; \
	done
	@$(foreach options,$(ECO_DERIVE),(cd $(M1_DIR)/$*/source.new && python3 $(abspath scripts/derive_top.py) $($(options))) || exit 1;)
	@rm -rf $(M1_DIR)/$*/source
	@mv $(M1_DIR)/$*/source.new $(M1_DIR)/$*/source
	@touch $@

# Sign-off resolves the paths of a design file from the project root, so the
# copy's design file is rewritten with paths into the copy, as eco.mk does.
# The specification and the flow settings keep the base's paths.
$(M1_DIR)/%/design.json: $(M1_DIR)/%/source/$(DESIGN_FILE)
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
	  $< $(M1_DIR)/$*/source $@
	@echo "m1: $* sources in $(M1_DIR)/$*/source, design file $@"

# The stamps and copies are kept, though only pattern rules name them
.PRECIOUS: $(M1_DIR)/%/source.sha $(M1_DIR)/%/source/$(DESIGN_FILE) $(M1_DIR)/%/design.json

# The design files that the sign-off configurations name for base-m1 and
# eco-m1
m1-source: $(foreach revision,$(M1_REVISIONS),$(M1_DIR)/$(revision)/design.json)

m1_unfixed_sources := $(foreach revision,$(M1_REVISIONS),$(M1_DIR)/unfixed-$(revision)/source/$(DESIGN_FILE))

# ============================================================================
# Unit benches
# ============================================================================

# The access bench (patched), its broken copies (run_access.sh --bad, as the
# copy has it) and the store benches with their lint (as they stand in each
# copy) on both metal copies, side by side; every bench runs even when
# another fails, and the target fails if any of them did. M1_UNITS names the
# parts to run: CI's short step takes access alone.
m1-units: m1-source
	@mkdir -p $(M1_DIR)/units
	@for revision in $(M1_REVISIONS); do \
	  { defines=$$([ $$revision = eco ] && echo +define+ECO_REVISION); \
	    failed=""; \
	    $(if $(filter access,$(M1_UNITS)),ACCESS_DEFINES=$$defines BUILD_DIR=$(abspath $(M1_DIR))/units/$$revision/access \
	      $(M1_DIR)/$$revision/source/tb/unit/run_access.sh $(M1_SEEDS) || failed="$$failed access";) \
	    $(if $(filter bad,$(M1_UNITS)),ACCESS_DEFINES=$$defines BUILD_DIR=$(abspath $(M1_DIR))/units/$$revision/access \
	      $(M1_DIR)/$$revision/source/tb/unit/run_access.sh --bad || failed="$$failed access-bad";) \
	    $(if $(filter store,$(M1_UNITS)),BUILD=$(abspath $(M1_DIR))/units/$$revision/store JOBS=2 SEEDS="$(M1_SEEDS)" \
	      $(M1_DIR)/$$revision/source/tb/unit/run_store.sh || failed="$$failed store";) \
	    if [ -n "$$failed" ]; then echo "m1: $$revision-m1 unit benches failed:$$failed"; \
	    else echo "m1: every unit bench passed on the $$revision-m1 sources"; fi; \
	  } > $(M1_DIR)/units/$$revision.log 2>&1 & \
	done; wait; \
	status=0; \
	for revision in $(M1_REVISIONS); do \
	  cat $(M1_DIR)/units/$$revision.log; \
	  grep -q '^m1: every unit bench passed' $(M1_DIR)/units/$$revision.log || status=1; \
	done; \
	exit $$status

# ============================================================================
# The bench's new and changed cases on the unpatched RTL, and a wrong gate
# ============================================================================

# Each new or changed case of the metal revisions' access bench must fail on
# the unpatched RTL of its revision (base RTL for base-m1, ECO RTL for eco-m1)
# with the messages that name the change, and pass on the patched RTL. The
# logs of both runs stay in $(M1_DIR)/checks/REVISION.
m1-bench-unfixed: m1-source $(m1_unfixed_sources)
	@mkdir -p $(M1_DIR)/checks
	@status=0; \
	for revision in $(M1_REVISIONS); do \
	  eco/m1/access_checks.sh unfixed $$revision-m1 $(M1_DIR)/$$revision/source $(M1_DIR)/unfixed-$$revision/source \
	    $(M1_DIR)/checks/$$revision "$$([ $$revision = eco ] && echo +define+ECO_REVISION)" \
	    > $(M1_DIR)/checks/$$revision.unfixed.log 2>&1 & \
	done; wait; \
	for revision in $(M1_REVISIONS); do \
	  cat $(M1_DIR)/checks/$$revision.unfixed.log; \
	  grep -q '^m1: .* every new or changed case fails on the unpatched RTL' $(M1_DIR)/checks/$$revision.unfixed.log || status=1; \
	done; \
	exit $$status

# The fix's gate with the wrong polarity (& clear_grant) on each metal copy:
# compounding is then taken only beside a clear's grant, and the bench must
# find the hang
m1-bench-bad: m1-source
	@mkdir -p $(M1_DIR)/checks
	@status=0; \
	for revision in $(M1_REVISIONS); do \
	  eco/m1/access_checks.sh polarity $$revision-m1 $(M1_DIR)/$$revision/source - \
	    $(M1_DIR)/checks/$$revision "$$([ $$revision = eco ] && echo +define+ECO_REVISION)" \
	    > $(M1_DIR)/checks/$$revision.polarity.log 2>&1 & \
	done; wait; \
	for revision in $(M1_REVISIONS); do \
	  cat $(M1_DIR)/checks/$$revision.polarity.log; \
	  grep -q '^m1: .* the wrong polarity is refused' $(M1_DIR)/checks/$$revision.polarity.log || status=1; \
	done; \
	exit $$status

# ============================================================================
# The top-level bench on the metal copies
# ============================================================================

# Every run of each copy's design file (the bench as the revision has it,
# which the metal patches leave alone), as peqt2_sim.mk runs them

m1-bench-top: m1-source
	@total=0; \
	$(foreach revision,$(M1_REVISIONS),echo "m1: $(revision)-m1 top-level bench"; \
	  $(call peqt2_sim_runs,$(M1_DIR)/$(revision)/design.json,$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(M1_DIR)/$(revision)/design.json),$(M1_DIR)/bench/$(revision)); \
	  total=$$(( total + status ));) \
	exit $$total
