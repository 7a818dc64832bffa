BACKEND_TCL := $(STAGE_TCL) flow/backend_settings.tcl
VIEWS := $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.lef $(BUILD)/final_func.sdc $(BUILD)/final_shift.sdc $(BUILD)/final_ss.lib $(BUILD)/final_vt.rpt

.PHONY: cts grt route eco leakage final views check-clock check-vt scan-shift xcheck
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
leakage: $(BUILD)/10_leakage.odb
final: $(BUILD)/final.gds
views: $(BUILD)/final.gds $(VIEWS) $(BUILD)/final_ff.lib

$(BUILD)/6_cts.sha256: $(BUILD)/5_place.odb $(BACKEND_TCL) flow/cts.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/6_cts.odb: $(BUILD)/6_cts.sha256
	$(call run,openroad -no_init -exit flow/cts.tcl,6_cts)

$(BUILD)/7_grt.sha256: $(BUILD)/6_cts.odb $(BACKEND_TCL) flow/grt.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/7_grt.odb: $(BUILD)/7_grt.sha256
	$(call run,openroad -no_init -exit flow/grt.tcl,7_grt)

# Detailed routing runs alone and takes more threads. The count joins this
# stage's stamp only, since a prerequisite would inherit a plain setting.
ROUTE_THREADS ?= 14
$(BUILD)/8_route.sha256: private STAMP_EXTRA = route threads $(ROUTE_THREADS)
$(BUILD)/8_route.sha256: $(BUILD)/7_grt.odb $(BACKEND_TCL) flow/drt.tcl FORCE
	$(stamp)
$(BUILD)/8_route.odb: $(BUILD)/8_route.sha256
	$(call run,NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/drt.tcl,8_route)

# The ECO routes the nets of its new cells again, with the router's
# threads, in up to five rounds: a round after the first repairs what the
# extraction of the round before still finds, and ends at once if nothing.
# A rerouted net of 96 scan-enable pins can come out far slower than its
# estimate (r20's round 2, r21's round 3), and the next round splits it.
$(BUILD)/9_eco.sha256: private STAMP_EXTRA = route threads $(ROUTE_THREADS)
$(BUILD)/9_eco.sha256: $(BUILD)/8_route.odb $(BACKEND_TCL) flow/eco.tcl flow/sram_clock.tcl flow/extract.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/9_eco.odb $(BUILD)/9_eco.spef &: $(BUILD)/9_eco.sha256
	$(call run,NUM_THREADS=$(ROUTE_THREADS) ECO_ROUND=1 openroad -no_init -exit flow/eco.tcl,9_eco)
	$(call run,NUM_THREADS=$(ROUTE_THREADS) ECO_ROUND=2 openroad -no_init -exit flow/eco.tcl,9_eco_2)
	$(call run,NUM_THREADS=$(ROUTE_THREADS) ECO_ROUND=3 openroad -no_init -exit flow/eco.tcl,9_eco_3)
	$(call run,NUM_THREADS=$(ROUTE_THREADS) ECO_ROUND=4 openroad -no_init -exit flow/eco.tcl,9_eco_4)
	$(call run,NUM_THREADS=$(ROUTE_THREADS) ECO_ROUND=5 openroad -no_init -exit flow/eco.tcl,9_eco_5)

# leakage at TT is recorded on both sides of the recovery
$(BUILD)/10_leakage.sha256: $(BUILD)/9_eco.odb $(BUILD)/9_eco.spef $(BACKEND_TCL) flow/leakage.tcl scripts/check_vt.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/10_leakage.odb: $(BUILD)/10_leakage.sha256
	$(call run,DB=$(BUILD)/9_eco.odb REPORT=$(BUILD)/reports/leakage_before.rpt VT_RECORD_ONLY=1 openroad -no_init -exit scripts/check_vt.tcl,leakage_before)
	$(call run,openroad -no_init -exit flow/leakage.tcl,10_leakage)
	$(call run,DB=$@ REPORT=$(BUILD)/reports/leakage_after.rpt VT_RECORD_ONLY=1 openroad -no_init -exit scripts/check_vt.tcl,leakage_after)

$(BUILD)/final.sha256: $(BUILD)/10_leakage.odb flow/kit.tcl flow/settings.tcl flow/backend_settings.tcl flow/final.tcl flow/stream.py FORCE
	$(stamp)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds &: $(BUILD)/final.sha256
	$(call run,openroad -no_init -exit flow/final.tcl,final)

# One session a corner; the slow one also writes the corner-free views.
$(BUILD)/views.sha256: $(BUILD)/final.odb flow/kit.tcl flow/settings.tcl flow/backend_settings.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)
$(VIEWS) &: $(BUILD)/views.sha256
	$(call run,VIEW_CORNER=ss openroad -no_init -exit flow/views.tcl,views_ss)
$(BUILD)/final_ff.lib: $(BUILD)/views.sha256 $(BUILD)/final.spef
	$(call run,VIEW_CORNER=ff openroad -no_init -exit flow/views.tcl,views_ff)

# own checks
# NETLIST, DB and SPEF point a check at an earlier stage, and CHECKS puts
# its results in another folder. An empty SPEF takes wires from placement.
CHECKS ?= $(BUILD)
CHECK_DB := $(or $(DB),$(BUILD)/final.odb)
CHECK_SPEF := $(if $(filter command line,$(origin SPEF)),$(SPEF),$(BUILD)/final.spef)
CELL_MODELS := $(CHECKS)/sim/cells.v

check-clock: $(CHECK_DB) $(CHECK_SPEF)
	@mkdir -p $(CHECKS)/logs $(CHECKS)/reports
	BUILD_DIR=$(CHECKS) DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) REPORT=$(CHECKS)/reports/clock.rpt timeout 3600 openroad -no_init -exit scripts/check_clock.tcl 2>&1 | tee $(CHECKS)/logs/check_clock.log

check-vt: $(CHECK_DB)
	@mkdir -p $(CHECKS)/logs $(CHECKS)/reports
	BUILD_DIR=$(CHECKS) DB=$(CHECK_DB) REPORT=$(CHECKS)/reports/vt_mix.rpt timeout 3600 openroad -no_init -exit scripts/check_vt.tcl 2>&1 | tee $(CHECKS)/logs/check_vt.log

# Not a check: the block timed with other drivers on clk, one session each,
# for the integration notes. Every session must end with status 0.
CLOCK_DRIVERS ?= BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx24_ASAP7_75t_R

.PHONY: clock-driver
clock-driver: $(CHECK_DB) $(CHECK_SPEF)
	@mkdir -p $(CHECKS)/logs $(CHECKS)/reports
	for corner in ss ff; do for driver in $(CLOCK_DRIVERS); do echo $$corner $$driver; done; done | \
	    xargs -P 4 -n 2 sh -c 'CORNER=$$0 DRIVER=$$1 DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) REPORT=$(CHECKS)/reports/clock_driver_$$0_$$1.rpt timeout 1800 openroad -no_init -threads 1 -exit scripts/clock_driver.tcl > $(CHECKS)/logs/clock_driver_$$0_$$1.log 2>&1 || { echo "clock-driver: $$0 $$1 failed"; exit 255; }'
	for corner in ss ff; do for driver in $(CLOCK_DRIVERS); do sed -n '1p;4,7p' $(CHECKS)/reports/clock_driver_$${corner}_$$driver.rpt; done; done

$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $@

# with DB, the chains are traced in the database and its netlist is simulated
ifdef DB
SCAN_SOURCE := $(DB)
SCAN_NETLIST := $(CHECKS)/sim/scan_netlist.v
SCAN_INPUT := DB=$(DB) WRITE_NETLIST=$(SCAN_NETLIST)
else
SCAN_SOURCE := $(or $(NETLIST),$(BUILD)/final.v)
SCAN_NETLIST := $(SCAN_SOURCE)
SCAN_INPUT := NETLIST=$(SCAN_NETLIST)
endif

scan-shift: $(SCAN_SOURCE) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/logs $(CHECKS)/sim
	$(SCAN_INPUT) TABLE=$(CHECKS)/sim/chains.txt timeout 1800 openroad -no_init -exit scripts/scan_chains.tcl 2>&1 | tee $(CHECKS)/logs/scan_chains.log
	iverilog -g2012 -s scan_shift_tb -o $(CHECKS)/sim/scan_shift.vvp scripts/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) models/*.sv
	timeout 3600 vvp -n $(CHECKS)/sim/scan_shift.vvp +table=$(CHECKS)/sim/chains.txt 2>&1 | tee $(CHECKS)/logs/scan_shift.log

XCHECK_NETLIST := $(or $(NETLIST),$(BUILD)/1_synth.v)

# the four-state check runs these cases, each a stretch of 600 beats, and
# fails if any of them does
XCHECK_CASES ?= malformed reset noise_change short_groups

# malformed runs some 5,800 cycles, which takes Icarus about 45 minutes
XCHECK_TIMEOUT := 5400

xcheck: $(XCHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/logs $(CHECKS)/sim
	iverilog -g2012 -s xcheck_tb -o $(CHECKS)/sim/xcheck.vvp scripts/xcheck_tb.sv $(XCHECK_NETLIST) $(CELL_MODELS) models/*.sv
	status=0; \
	for case in $(XCHECK_CASES); do \
	    echo "xcheck: case $$case"; \
	    timeout $(XCHECK_TIMEOUT) vvp -n $(CHECKS)/sim/xcheck.vvp +case=tests/cases/$$case/in.hex +beats=600 > $(CHECKS)/logs/xcheck_$$case.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/logs/xcheck_$$case.log || { echo "xcheck: no verdict for $$case"; status=1; }; \
	done; \
	exit $$status
