HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_VIEWS := rocs_chip.gds rocs_chip.lef rocs_chip.v rocs_chip_pg.v \
	$(HANDOFF_CORNERS:%=rocs_chip_%.lib) $(HANDOFF_CORNERS:%=rocs_chip_%.spef) $(HANDOFF_MODES:%=rocs_chip_%.sdc)
HANDOFF_CONSTRAINTS ?= constraints
export HANDOFF_CONSTRAINTS

.PHONY: handoff pinout pin_timing

# the views are taken from the final database as it stands, which the rule never rebuilds, so that they match the database that was signed off
handoff:
	@for file in final.odb final.gds; do test -s $(BUILD)/$$file || { echo "FAIL handoff: no $(BUILD)/$$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/rocs_chip.gds
	$(call run_stage,handoff_views,$(OPENROAD) flow/handoff_views.tcl)
	$(call run_stage,handoff_slow,HANDOFF_CORNER=slow $(OPENROAD) flow/handoff_timing.tcl)
	$(call run_stage,handoff_typ,HANDOFF_CORNER=typ $(OPENROAD) flow/handoff_timing.tcl)
	$(call run_stage,handoff_fast,HANDOFF_CORNER=fast $(OPENROAD) flow/handoff_timing.tcl)
	$(call run_stage,handoff_func,HANDOFF_MODE=func $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run_stage,handoff_shift,HANDOFF_MODE=shift $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run_stage,handoff_bist,HANDOFF_MODE=bist $(OPENROAD) flow/handoff_sdc.tcl)
	@missing=0; for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$view || { echo "FAIL handoff: $$view missing or empty"; missing=1; }; done; exit $$missing
	@cd $(HANDOFF) && { printf '%-34s %12s  %s\n' file bytes sha256; \
	    for view in $(HANDOFF_VIEWS); do printf '%-34s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); done; } > MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

# doc/pinout.rst from the final database and the synthesized top's ports, and a port list that disagrees with the pads must fail
# RUN names the run that built the database, for example make pinout RUN=full-4
PINOUT_PORTS ?= $(BUILD)/synth.v
PINOUT = $(OPENROAD) -python scripts/pinout.py --design $(BUILD)/final.odb --chains $(BUILD)/reports/scan_chains.txt --run $(RUN)
pinout:
	@test -n "$(RUN)" || { echo "FAIL pinout: give the run that built $(BUILD)/final.odb, as in make pinout RUN=full-4"; exit 1; }
	$(PINOUT) --ports $(PINOUT_PORTS) --out doc/pinout.rst
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@if $(PINOUT) --ports tests/cases/pinout_bad/ports.v --out $(BUILD)/reports/pinout_bad.rst > $(BUILD)/logs/pinout_bad.log 2>&1; then \
	    echo "pinout accepted the bad case in tests/cases/pinout_bad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/pinout_bad.log; echo "bad case refused as it must be"; \
	fi

# doc/pin_timing.rst from sign-off's timing reports of a whole run; a report with a slack that does not parse must fail
# RUN and COMMIT name the run and the commit it built, for example make pin_timing RUN=full-5 COMMIT=00377b6
PIN_TIMING_REPORTS ?= $(SIGNOFF_OUT)/timing
PIN_TIMING_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
pin_timing:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "FAIL pin_timing: give the run and its commit, as in make pin_timing RUN=full-5 COMMIT=00377b6"; exit 1; }
	python3 scripts/pin_timing.py --timing $(PIN_TIMING_REPORTS) --run $(RUN) --commit $(COMMIT) --out doc/pin_timing.rst
	@rm -rf $(BUILD)/pin_timing_bad
	@for mode in func bist; do for corner in $(PIN_TIMING_CORNERS); do \
	    mkdir -p $(BUILD)/pin_timing_bad/$$mode/$$corner; cp tests/cases/pin_timing_bad/sta.tsv $(BUILD)/pin_timing_bad/$$mode/$$corner/; done; done
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@if python3 scripts/pin_timing.py --timing $(BUILD)/pin_timing_bad --run bad --commit bad --out $(BUILD)/reports/pin_timing_bad.rst > $(BUILD)/logs/pin_timing_bad.log 2>&1; then \
	    echo "pin_timing accepted the bad case in tests/cases/pin_timing_bad"; exit 1; \
	else \
	    grep FAIL $(BUILD)/logs/pin_timing_bad.log; echo "bad case refused as it must be"; \
	fi
