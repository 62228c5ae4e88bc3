# ----------------------------------------------------------------------------
# views_open.mk    The views' timing sessions in OpenROAD's own timer
# ----------------------------------------------------------------------------

# The views are timed in laypnr (flow/route.mk, views_timing). Sign-off
# times the layout in OpenROAD's own timer (openroad), and on the same
# delivered netlist, parasitics and constraints the two timers differ on
# one kind of check: in a hold check against an output delay that names a
# -reference_pin, laypnr takes the clock arrival at that pin at the late
# edge (late derate, with reconvergence credit) and openroad at the early
# edge. This target repeats every mode and corner of the views in openroad,
# with the same script, and prints each session's worst slacks beside
# laypnr's. It judges nothing; the views check reads laypnr's sessions.

VIEWS_OPEN_TOOL := openroad

# The sessions are the views' own (views_timing in flow/route.mk), run by
# the other tool and logged in the folder open/
.PHONY: views-timing-open
views-timing-open: FLOW_PNR_TOOL := $(VIEWS_OPEN_TOOL)
views-timing-open:
	@mkdir -p $(VIEWS_DIR)/open
	@for mode in $(FLOW_MODES); do for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_DIR)/open/timing.$$mode.$$corner.log; \
	  for file in $(VIEWS_DIR)/$(DESIGN).$$mode.sdc $(VIEWS_DIR)/$(DESIGN).$$corner.spef $(VIEWS_DIR)/$(DESIGN).v \
	              $(VIEWS_DIR)/timing.$$mode.$$corner.log; do \
	    test -s $$file || { echo "views-timing-open: no $$file"; exit 1; }; \
	  done; \
	  $(call views_timing,$$mode,$$corner,$(VIEWS_DIR)/$(DESIGN).$$corner.spef,open/timing.$$mode.$$corner.log); \
	  grep -q '^Timing' $$log || { echo "views-timing-open: no slack line in $$log"; exit 1; }; \
	  echo "laypnr   $$(grep '^Timing' $(VIEWS_DIR)/timing.$$mode.$$corner.log)"; \
	  echo "openroad $$(grep '^Timing' $$log)"; \
	done; done
