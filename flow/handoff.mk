# Hand-off views of the routed block, and their check against each other

HANDOFF ?= build/handoff
SIGNOFF_OUT ?= build/signoff/full
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C

.PHONY: handoff check-views

# Layout, netlists with and without the physical-only cells, the signed-off
# parasitics, a flat SDC a mode and a timing model a corner. Each model is
# written in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output and hides hold misses at the top.
# The models are written without set_driving_cell, which would count the
# clock port's driver into every arc.
handoff: flow-final
	for corner in $(HANDOFF_CORNERS); do \
	  test -f $(SIGNOFF_OUT)/parasitics/$$corner.spef || \
	  { echo "handoff: no $(SIGNOFF_OUT)/parasitics/$$corner.spef; the views carry the signed-off" \
	    "extraction, so run make signoff first" >&2; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/work
	rm -f $(HANDOFF)/marfik_cpi.*
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/marfik_cpi.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/marfik_cpi.$$corner.spef || exit 1; \
	done

	MARFIK_STEP=layout MARFIK_LIBS= MARFIK_ODB=$(HANDOFF_ODB) MARFIK_OUT=$(HANDOFF) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF)/work/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/layout.log; exit 1; }

	for mode in func shift; do \
	  MARFIK_STEP=constraints MARFIK_MODE=$$mode MARFIK_CORNER=slow_1p08V_125C MARFIK_LIBS="$(FLOW_SLOW_LIBS)" \
	  MARFIK_ODB=$(HANDOFF_ODB) MARFIK_SPEF=$(HANDOFF)/marfik_cpi.slow_1p08V_125C.spef MARFIK_OUT=$(HANDOFF) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF)/work/constraints_$$mode.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/constraints_$$mode.log; exit 1; }; \
	done

	grep -v '^set_driving_cell ' $(HANDOFF)/marfik_cpi.func.sdc > $(HANDOFF)/work/marfik_cpi.func.model.sdc
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  libs="$(FLOW_SLOW_LIBS)"; [ $$corner = fast_1p32V_m40C ] && libs="$(FLOW_FAST_LIBS)"; \
	  MARFIK_STEP=model MARFIK_CORNER=$$corner MARFIK_LIBS="$$libs" MARFIK_ODB=$(HANDOFF_ODB) \
	  MARFIK_SPEF=$(HANDOFF)/marfik_cpi.$$corner.spef MARFIK_SDC=$(HANDOFF)/work/marfik_cpi.func.model.sdc \
	  MARFIK_OUT=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF)/work/model_$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/model_$$corner.log; exit 1; }; \
	done

# The views against each other and the routed block; a model with one arc
# moved must fail (status 1).
CHECK_VIEWS_ARGS = --handoff $(HANDOFF) --results $(FLOW_RESULTS) --signoff $(SIGNOFF_OUT) \
  --slow-libs "$(FLOW_SLOW_LIBS)" --fast-libs "$(FLOW_FAST_LIBS)" --threads $(HANDOFF_THREADS)
check-views: flow-final
	python3 scripts/check_views.py $(CHECK_VIEWS_ARGS) --out $(HANDOFF)/check
	python3 scripts/check_views.py $(CHECK_VIEWS_ARGS) --out $(HANDOFF)/check --spoil --reuse; test $$? -eq 1
