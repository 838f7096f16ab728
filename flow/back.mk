# ============================================================================
# back.mk : clock trees, routing, final views and clock checks
# ============================================================================

# Included by the top Makefile after its own stages. BACK_BUILD moves these
# stages to another folder, which must hold place/cwm.odb.
BACK_BUILD ?= $(BUILD)
export BACK_BUILD

BACK_CORNERS := SS FF TT
BACK_KIT     := $(foreach corner,$(BACK_CORNERS),$(foreach group,AO_%VT_$(corner)_nldm_211120 INVBUF_%VT_$(corner)_nldm_220122 OA_%VT_$(corner)_nldm_211120 SIMPLE_%VT_$(corner)_nldm_211120 SEQ_%VT_$(corner)_nldm_220123,\
                  $(foreach vt,L R SL,$(BACK_BUILD)/kit/asap7sc7p5t_$(subst %,$(vt),$(group)).lib)))
BACK_GDS     := $(foreach vt,L R SL,$(BACK_BUILD)/kit/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route eco vt move hold final check-clocks check-clocks-bad

# ----------------------------------------------------------------------------
# Kit copies
# ----------------------------------------------------------------------------
$(BACK_BUILD)/kit/%.lib:
	@mkdir -p $(@D)
	@source=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib; \
	if [ -f $$source.gz ]; then zcat $$source.gz > $@; else cp $$source $@; fi

$(BACK_BUILD)/kit/%.gds:
	@mkdir -p $(@D)
	cp $(FLOW_HOME)/platforms/asap7/gds/$*.gds $@

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
$(BACK_BUILD)/cts/inputs.md5: $(BACK_BUILD)/place/cwm.odb flow/cts.tcl flow/cts_balance.tcl flow/cts_shift_balance.tcl flow/cts_repair.tcl flow/cts_repair_shift.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers)

$(BACK_BUILD)/cts/cwm.odb: $(BACK_BUILD)/cts/inputs.md5 | $(BACK_KIT)
	$(call openroad,flow/cts.tcl,$(BACK_BUILD)/cts/cts.log)
	$(call openroad,flow/cts_balance.tcl,$(BACK_BUILD)/cts/balance_1.log)
	$(call openroad,flow/cts_balance.tcl,$(BACK_BUILD)/cts/balance_2.log)
	$(call openroad,flow/cts_shift_balance.tcl,$(BACK_BUILD)/cts/shift_balance.log)
	@cat $(BACK_BUILD)/cts/reports/balance.txt
	$(call openroad,flow/cts_repair.tcl,$(BACK_BUILD)/cts/cts_repair.log)
	@cat $(BACK_BUILD)/cts/reports/setup.txt $(BACK_BUILD)/cts/reports/hold.txt
	$(call openroad,flow/cts_repair_shift.tcl,$(BACK_BUILD)/cts/cts_repair_shift.log)
	@cat $(BACK_BUILD)/cts/reports/shift.txt

cts: $(BACK_BUILD)/cts/cwm.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(BACK_BUILD)/route/inputs.md5: $(BACK_BUILD)/cts/cwm.odb flow/route.tcl flow/route_detail.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers|Clock routing)

$(BACK_BUILD)/route/cwm.odb: $(BACK_BUILD)/route/inputs.md5 | $(BACK_KIT)
	$(call openroad,flow/route.tcl,$(BACK_BUILD)/route/route.log)
	@cat $(BACK_BUILD)/route/reports/global_setup.txt $(BACK_BUILD)/route/reports/global_hold.txt
	$(call openroad,flow/route_detail.tcl,$(BACK_BUILD)/route/route_detail.log)
	@cat $(BACK_BUILD)/route/reports/shift_before.txt $(BACK_BUILD)/route/reports/shift.txt
	@grep -E "GRT-0096|Total|^M[0-9]" $(BACK_BUILD)/route/route_detail.log | tail -12 > $(BACK_BUILD)/route/reports/overflow.txt
	@cat $(BACK_BUILD)/route/reports/route.txt

route: $(BACK_BUILD)/route/cwm.odb

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------
# Extracted in a session that writes no database (flow/extract.tcl), since
# extraction drops the router's patches from the database in memory. The
# repair stage and the flavour swaps read this SPEF.
$(BACK_BUILD)/route/spef.md5: $(BACK_BUILD)/route/cwm.odb flow/extract.tcl FORCE
	$(call stamp,Kit)

$(BACK_BUILD)/route/cwm.spef: $(BACK_BUILD)/route/spef.md5
	@echo "openroad flow/extract.tcl, route"; \
	EXTRACT_ODB=$(BACK_BUILD)/route/cwm.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(BACK_BUILD)/route/extract.log 2>&1 || { tail -30 $(BACK_BUILD)/route/extract.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Four steps, each with its own database: clock slew, shift-mode hold,
# func-mode hold of input-port paths at the fast corner alone, and the
# func-mode repair with the detailed route. Each times on the SPEF of
# the routed database and extracts nothing itself.
$(BACK_BUILD)/eco/clock.md5: $(BACK_BUILD)/route/cwm.odb $(BACK_BUILD)/route/spef.md5 flow/eco_clock.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers)

$(BACK_BUILD)/eco/clock.odb: $(BACK_BUILD)/eco/clock.md5 $(BACK_BUILD)/route/cwm.spef | $(BACK_KIT)
	$(call openroad,flow/eco_clock.tcl,$(BACK_BUILD)/eco/eco_clock.log)
	@cat $(BACK_BUILD)/eco/reports/clock_slew.txt

$(BACK_BUILD)/eco/shift.md5: $(BACK_BUILD)/eco/clock.odb $(BACK_BUILD)/route/spef.md5 flow/eco_shift.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers)

$(BACK_BUILD)/eco/shift.odb: $(BACK_BUILD)/eco/shift.md5 | $(BACK_KIT)
	$(call openroad,flow/eco_shift.tcl,$(BACK_BUILD)/eco/eco_shift.log)

$(BACK_BUILD)/eco/ports.md5: $(BACK_BUILD)/eco/shift.odb $(BACK_BUILD)/route/spef.md5 flow/eco_ports.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers)

$(BACK_BUILD)/eco/ports.odb: $(BACK_BUILD)/eco/ports.md5 | $(BACK_KIT)
	$(call openroad,flow/eco_ports.tcl,$(BACK_BUILD)/eco/eco_ports.log)
	@cat $(BACK_BUILD)/eco/reports/ports.txt | grep -v "^  "

$(BACK_BUILD)/eco/inputs.md5: $(BACK_BUILD)/eco/ports.odb $(BACK_BUILD)/route/spef.md5 flow/eco.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers)

$(BACK_BUILD)/eco/cwm.odb: $(BACK_BUILD)/eco/inputs.md5 | $(BACK_KIT)
	$(call openroad,flow/eco.tcl,$(BACK_BUILD)/eco/eco.log)
	@cat $(BACK_BUILD)/eco/reports/eco.txt

eco: $(BACK_BUILD)/eco/cwm.odb

# Flavour swaps on the routed database (FINAL_FROM=vt): no cell
# moves and no wire changes. Shift-mode hold first, then func mode.
$(BACK_BUILD)/vt/inputs.md5: $(BACK_BUILD)/route/cwm.odb $(BACK_BUILD)/route/spef.md5 flow/eco_vt.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers)

$(BACK_BUILD)/vt/cwm.odb: $(BACK_BUILD)/vt/inputs.md5 $(BACK_BUILD)/route/cwm.spef | $(BACK_KIT)
	@echo "openroad flow/eco_vt.tcl, shift"; \
	VT_MODE=shift $(OPENROAD) flow/eco_vt.tcl > $(BACK_BUILD)/vt/shift.log 2>&1 || { tail -30 $(BACK_BUILD)/vt/shift.log; exit 1; }
	@echo "openroad flow/eco_vt.tcl, func"; \
	VT_MODE=func $(OPENROAD) flow/eco_vt.tcl > $(BACK_BUILD)/vt/func.log 2>&1 || { tail -30 $(BACK_BUILD)/vt/func.log; exit 1; }
	@cat $(BACK_BUILD)/vt/reports/shift.txt $(BACK_BUILD)/vt/reports/func.txt

vt: $(BACK_BUILD)/vt/cwm.odb

# Clock-tree drivers whose far loads are over the slew limit on the
# extracted parasitics are moved towards them, and their two nets routed
# again (flow/clock_move.tcl); with none, the database goes on unchanged.
$(BACK_BUILD)/move/inputs.md5: $(BACK_BUILD)/vt/cwm.odb $(BACK_BUILD)/route/spef.md5 flow/clock_move.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit|Placement and routing layers)

$(BACK_BUILD)/move/cwm.odb: $(BACK_BUILD)/move/inputs.md5 $(BACK_BUILD)/route/cwm.spef | $(BACK_KIT)
	$(call openroad,flow/clock_move.tcl,$(BACK_BUILD)/move/move.log)
	@cat $(BACK_BUILD)/move/reports/move.txt

move: $(BACK_BUILD)/move/cwm.odb

# Hold misses at registers whose data paths hold only the slowest flavour:
# the register gets the next slower flavour, each mode read at the fast
# corner alone and setup then at the slow corner alone, on the parasitics
# of the moved database (flow/eco_hold.tcl). No cell moves and no wire
# changes.
$(BACK_BUILD)/hold/inputs.md5: $(BACK_BUILD)/move/cwm.odb flow/eco_hold.tcl flow/extract.tcl flow/reload_sdc.tcl flow/corners.tcl $(SDC) FORCE
	$(call stamp,Kit)

$(BACK_BUILD)/hold/cwm.odb: $(BACK_BUILD)/hold/inputs.md5 | $(BACK_KIT)
	@echo "openroad flow/extract.tcl, move"; \
	EXTRACT_ODB=$(BACK_BUILD)/move/cwm.odb EXTRACT_SPEF=$(BACK_BUILD)/move/cwm.spef \
	    $(OPENROAD) flow/extract.tcl > $(BACK_BUILD)/hold/extract.log 2>&1 || { tail -30 $(BACK_BUILD)/hold/extract.log; exit 1; }
	@for step in func shift setup; do \
	    echo "openroad flow/eco_hold.tcl, $$step"; \
	    HOLD_STEP=$$step $(OPENROAD) flow/eco_hold.tcl > $(BACK_BUILD)/hold/$$step.log 2>&1 || { tail -30 $(BACK_BUILD)/hold/$$step.log; exit 1; }; \
	done
	@cat $(BACK_BUILD)/hold/reports/hold_func.txt $(BACK_BUILD)/hold/reports/hold_shift.txt $(BACK_BUILD)/hold/reports/setup.txt

hold: $(BACK_BUILD)/hold/cwm.odb

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The final views start from the routed database with the flavour swaps of
# eco_vt.tcl, which move no cell and no wire, the clock-driver moves of
# clock_move.tcl and the register swaps of eco_hold.tcl (FINAL_FROM =
# hold). FINAL_FROM=move leaves the register swaps out, FINAL_FROM=vt the
# moves too, FINAL_FROM=route takes the routed database as it is, and
# FINAL_FROM=eco the repair stage with new buffers, whose detailed route
# left 2,183 markers on route-4 (eco-4, runs/eco.rst).
FINAL_FROM ?= hold
export FINAL_FROM

$(BACK_BUILD)/final/inputs.md5: $(BACK_BUILD)/$(FINAL_FROM)/cwm.odb flow/final.tcl flow/gds.py FORCE
	$(call stamp,Kit,$(FINAL_FROM))

$(BACK_BUILD)/final/cwm.odb: $(BACK_BUILD)/final/inputs.md5 | $(BACK_KIT) $(BACK_GDS)
	$(call openroad,flow/final.tcl,$(BACK_BUILD)/final/final.log)
	@start=$$(date +%s); echo "klayout flow/gds.py"; \
	klayout -zz -r flow/gds.py -rd design=cwm -rd def_file=$(BACK_BUILD)/final/cwm.def \
	    -rd gds_file=$(BACK_BUILD)/final/cwm.gds -rd png_file=$(BACK_BUILD)/final/cwm.png \
	    -rd cell_gds="$(BACK_GDS)" -rd frame_buffer_lef=$(abspath $(FRAME_BUFFER_LEF)) > $(BACK_BUILD)/final/gds.log 2>&1 || { tail -20 $(BACK_BUILD)/final/gds.log; exit 1; }; \
	echo "  flow/gds.py took $$(( $$(date +%s) - start )) s"
	cp $(BACK_BUILD)/final/cwm.png runs/cwm_layout.png

final: $(BACK_BUILD)/final/cwm.odb

# ----------------------------------------------------------------------------
# Clock checks
# ----------------------------------------------------------------------------
# Each mode at each corner in a session of its own, on the final layout and
# its extracted parasitics unless CLOCK_ODB names another database. A
# session whose log lacks the verdict of its exit status (a crash) gets a
# run key, which no tb/pending row waives.
CLOCK_ODB  ?= $(BACK_BUILD)/final/cwm.odb
CLOCK_SPEF ?= $(if $(filter $(BACK_BUILD)/final/cwm.odb,$(CLOCK_ODB)),$(BACK_BUILD)/final/cwm.spef)

check-clocks: $(CLOCK_ODB) | $(BACK_KIT)
	@mkdir -p $(BACK_BUILD)/clocks; status=0; \
	for mode in func shift; do for corner in slow fast typical; do \
	    log=$(BACK_BUILD)/clocks/$$mode-$$corner.log; \
	    if CHECK_ODB=$(CLOCK_ODB) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(if $(CLOCK_SPEF),CHECK_SPEF=$(CLOCK_SPEF)) \
	        $(OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    grep -E "^(CHECK|FIGURE|FAIL|CLOCKS|KEY)" $$log; \
	    grep -q "^CLOCKS $$verdict" $$log || { tail -5 $$log; echo "KEY check-clocks/run/$$mode/$$corner"; status=1; }; \
	done; done; exit $$status

# A skew limit of 10 ps must fail the check on its skew figures, each with
# its key, and not on a crash.
check-clocks-bad: $(CLOCK_ODB) | $(BACK_KIT)
	@mkdir -p $(BACK_BUILD)/clocks
	@log=$(BACK_BUILD)/clocks/bad.log; \
	if CLOCK_LIMITS="skew=10" CHECK_ODB=$(CLOCK_ODB) $(if $(CLOCK_SPEF),CHECK_SPEF=$(CLOCK_SPEF)) \
	    $(OPENROAD) scripts/check_clocks.tcl > $$log 2>&1; then \
	    grep -E "^(FIGURE|CLOCKS)" $$log; \
	    echo "check_clocks passed a 10 ps skew limit"; exit 1; \
	elif grep -q "^CLOCKS FAIL" $$log && grep -qE "^FIGURE clk_\S+_skew .*limit +10\.0 +FAIL" $$log; then \
	    grep -E "^(FIGURE clk_\S+_skew|KEY check-clocks/skew/)" $$log; \
	    wanted=$$(sed -n 's|^FIGURE \([^ ]*\)_skew .*limit *10\.0 *FAIL$$|KEY check-clocks/skew/\1/func/slow|p' $$log | sort); \
	    if [ "$$wanted" != "$$(grep "^KEY check-clocks/skew/" $$log | sort)" ]; then \
	        echo "check_clocks did not print one key for each failing skew figure"; exit 1; \
	    fi; \
	    echo "check_clocks failed on a 10 ps skew limit with a key for each skew figure, as it must"; \
	else \
	    tail -20 $$log; echo "check_clocks did not run to its verdict"; exit 1; \
	fi
