# Naastra-GPM flow

LEVEL ?= gpm_part
THREADS ?= 4
BUILD ?= build
PYTHON ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OUT := $(BUILD)/$(LEVEL)
VIEWS := $(BUILD)/gpm_part/views

STAGE = $(PYTHON) flow/stage.py --level $(LEVEL) \
	--env LEVEL=$(LEVEL) --env BUILD=$(OUT) --env PLATFORM_DIR=$(PLATFORM_DIR) \
	--env THREADS=$(THREADS)

.PHONY: synth synth-timing floorplan pdn gpl place abstract part-views cts route eco patch final gds ci-flow

# Synthesis
RTL_FILES = $(shell $(PYTHON) flow/filelist.py $(LEVEL))

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL file list for $(LEVEL)"; exit 1; }
	$(STAGE) --name synth --log $(OUT)/logs/1_synth.log \
		--inputs $(RTL_FILES) flow/synth/synth.tcl flow/settings/synth_$(LEVEL).tcl \
		--outputs $(OUT)/1_synth.v $(OUT)/1_synth.stat $(OUT)/1_synth_hier.v \
		--env "RTL_FILES=$(RTL_FILES)" \
		-- yosys -c flow/synth/synth.tcl
	@sed -n '1,/^$$/p' $(OUT)/1_synth.stat

# Timing of the mapped netlist, without wires
CONSTRAINTS = constraints/$(LEVEL)/flow.sdc $(wildcard constraints/$(LEVEL)/*.tcl)

synth-timing: synth
	$(STAGE) --name synth_timing --log $(OUT)/logs/1_synth_timing.log \
		--inputs flow/synth/timing.tcl $(CONSTRAINTS) $(OUT)/1_synth.v \
		--outputs $(OUT)/reports/synth_timing.rpt \
		-- sta -no_init -no_splash -exit -threads $(THREADS) flow/synth/timing.tcl
	@grep -E '^(wns|tns|worst) ' $(OUT)/reports/synth_timing.rpt

# Physical stages
# Fail on the implementation checks that CI needs: an unconstrained endpoint, an SDC object
# that matches nothing, an illegal macro placement or an unconnected supply. The stage
# scripts print FAIL for their own checks, and the tool messages are caught here as well.
FAIL_ON = --fail-on '^FAIL ' --fail-on 'unconstrained endpoint' \
	--fail-on 'WARNING STA-[0-9]+\] .* not found' --fail-on 'STA-0471' \
	--fail-on '^\[ERROR ' --fail-on 'Unconnected (node|instance)'

OPENROAD = openroad -exit -no_init -threads $(THREADS)
# Every stage of the top times against the partition's views, so they count among its inputs.
SCRIPT_INPUTS = flow/scripts/common.tcl flow/scripts/flow_settings.py flow/scripts/floorplan.py \
	flow/scripts/scan.py flow/settings/$(LEVEL).tcl $(CONSTRAINTS) $(PART_INPUTS)

# The clock tree and later stages also read settings of their own, which leave the stages before them alone.
ROUTE_INPUTS = $(SCRIPT_INPUTS) flow/settings/route_$(LEVEL).tcl
FINAL_INPUTS = $(SCRIPT_INPUTS) flow/settings/final_$(LEVEL).tcl

# Only the top has bumps. Its power grid stage holds the committed bump map to the layout.
ifeq ($(LEVEL),gpm_top)
BUMP_INPUTS = flow/scripts/bumps.py signoff/gpm_top.bumps.toml
PART_INPUTS = $(VIEWS)/gpm_part.lef $(VIEWS)/gpm_part_slow.lib $(VIEWS)/gpm_part_fast.lib \
	$(VIEWS)/gpm_part_typ.lib
FLOORPLAN_NEEDS = synth part-views
else
FLOORPLAN_NEEDS = synth
endif

# The top reads the views and GDS of the routed partition. PART_VIEWS_FROM=abstract
# builds it on views of the placed partition instead, for early trials; those views
# take the same file names, so the routed partition's final stage writes them again.
PART_VIEWS_FROM ?= gds
part-views:
	$(MAKE) $(PART_VIEWS_FROM) LEVEL=gpm_part BUILD=$(BUILD) THREADS=$(THREADS)

floorplan: $(FLOORPLAN_NEEDS)
	$(STAGE) --name floorplan --log $(OUT)/logs/2_floorplan.log $(FAIL_ON) \
		--inputs flow/scripts/floorplan.tcl $(SCRIPT_INPUTS) $(OUT)/1_synth.v $(PART_INPUTS) \
		--outputs $(OUT)/2_floorplan.odb \
		-- $(OPENROAD) flow/scripts/floorplan.tcl

pdn: floorplan
	$(STAGE) --name pdn --log $(OUT)/logs/3_pdn.log $(FAIL_ON) \
		--inputs flow/scripts/pdn.tcl $(SCRIPT_INPUTS) $(BUMP_INPUTS) $(OUT)/2_floorplan.odb \
		--outputs $(OUT)/3_pdn.odb \
		-- $(OPENROAD) flow/scripts/pdn.tcl

# Global placement alone, for CI
# PLACE_STOP lets the placement script end once 4_1_gpl.odb is written.
gpl: pdn
	$(STAGE) --name gpl --log $(OUT)/logs/4_1_gpl.log $(FAIL_ON) \
		--env PLACE_STOP=gpl \
		--inputs flow/scripts/place.tcl $(SCRIPT_INPUTS) $(OUT)/3_pdn.odb \
		--outputs $(OUT)/4_1_gpl.odb \
		-- $(OPENROAD) flow/scripts/place.tcl

place: pdn
	$(STAGE) --name place --log $(OUT)/logs/4_place.log $(FAIL_ON) \
		--inputs flow/scripts/place.tcl flow/scripts/untimed.tcl $(SCRIPT_INPUTS) \
		$(wildcard constraints/$(LEVEL)/*.sdc) $(OUT)/3_pdn.odb \
		--outputs $(OUT)/4_place.odb $(OUT)/4_1_gpl.odb \
		-- $(OPENROAD) flow/scripts/place.tcl

abstract: place
	@test "$(LEVEL)" = gpm_part || { echo "abstract: only gpm_part is hardened"; exit 1; }
	$(STAGE) --name abstract --log $(OUT)/logs/5_abstract.log \
		--inputs flow/scripts/abstract.tcl flow/scripts/part_model.tcl flow/scripts/part_model.py $(SCRIPT_INPUTS) $(wildcard constraints/$(LEVEL)/*.sdc) \
		$(OUT)/4_place.odb \
		--outputs $(VIEWS)/gpm_part.lef $(VIEWS)/gpm_part_slow.lib $(VIEWS)/gpm_part_fast.lib \
		$(VIEWS)/gpm_part_typ.lib \
		-- $(OPENROAD) flow/scripts/abstract.tcl

# Clock tree, with setup and hold repair at SS and FF
cts: place
	$(STAGE) --name cts --log $(OUT)/logs/5_cts.log $(FAIL_ON) \
		--inputs flow/scripts/cts.tcl flow/scripts/clock_tools.tcl $(ROUTE_INPUTS) $(OUT)/4_place.odb \
		--outputs $(OUT)/5_cts.odb \
		-- $(OPENROAD) flow/scripts/cts.tcl

# Global and detailed route
route: cts
	$(STAGE) --name route --log $(OUT)/logs/6_route.log $(FAIL_ON) \
		--inputs flow/scripts/route.tcl flow/scripts/layers.tcl $(ROUTE_INPUTS) $(OUT)/5_cts.odb \
		--outputs $(OUT)/6_route.odb \
		-- $(OPENROAD) flow/scripts/route.tcl

# Setup and hold repair on the extracted wires, with the changed nets routed again
eco: route
	$(STAGE) --name eco --log $(OUT)/logs/6_eco.log $(FAIL_ON) \
		--inputs flow/scripts/eco.tcl flow/scripts/layers.tcl flow/scripts/clock_tools.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_cells.tcl $(ROUTE_INPUTS) flow/settings/final_$(LEVEL).tcl $(OUT)/6_route.odb \
		--outputs $(OUT)/6_eco.odb \
		-- $(OPENROAD) flow/scripts/eco.tcl

# Post-route patch of the top: edits by the rules of flow/settings/patch_gpm_top.tcl, with
# only the touched nets routed again, then flavor swaps on the extracted wires. The top's
# final stage reads its database; the partition's reads 6_eco.odb.
ifeq ($(LEVEL),gpm_top)
FINAL_DB ?= 6_patch.odb
else
FINAL_DB ?= 6_eco.odb
endif

patch: eco
	@test "$(LEVEL)" = gpm_top || { echo "patch: only gpm_top has a patch stage"; exit 1; }
	$(STAGE) --name patch --log $(OUT)/logs/6_patch.log $(FAIL_ON) \
		--inputs flow/scripts/patch.tcl flow/scripts/layers.tcl flow/scripts/clock_tools.tcl flow/scripts/eco_cells.tcl $(ROUTE_INPUTS) flow/settings/final_$(LEVEL).tcl flow/settings/patch_$(LEVEL).tcl $(OUT)/6_eco.odb \
		--outputs $(OUT)/6_patch.odb \
		-- $(OPENROAD) flow/scripts/patch.tcl

# Fill, netlist, DEF, SPEF, sign-off timing of every mode, and the views
# Each level writes its LEF, its Liberty per corner and its constraints per mode
# from the routed layout; the top reads those of the partition.
MODE_SDC = $(wildcard constraints/$(LEVEL)/*.sdc)
MODES = $(filter-out flow,$(basename $(notdir $(MODE_SDC))))
FINAL_VIEWS = $(foreach corner,slow fast typ,$(OUT)/views/$(LEVEL)_$(corner).lib) $(OUT)/views/$(LEVEL).lef \
	$(foreach mode,$(MODES),$(OUT)/views/$(LEVEL)_$(mode).sdc)

final: $(if $(filter 6_patch.odb,$(FINAL_DB)),patch,eco)
	$(STAGE) --name final --log $(OUT)/logs/6_final.log $(FAIL_ON) --env FINAL_DB=$(FINAL_DB) \
		--inputs flow/scripts/final.tcl flow/scripts/untimed.tcl flow/scripts/part_model.tcl flow/scripts/part_model.py $(FINAL_INPUTS) $(MODE_SDC) $(OUT)/$(FINAL_DB) \
		--outputs $(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v \
		$(OUT)/6_final_slow.spef $(OUT)/6_final_fast.spef $(OUT)/6_final_typ.spef $(FINAL_VIEWS) \
		-- $(OPENROAD) flow/scripts/final.tcl

# Stream the final DEF with the cell layouts
ifeq ($(LEVEL),gpm_top)
PART_GDS = $(BUILD)/gpm_part/6_final.gds
endif

gds: final
	$(STAGE) --name gds --log $(OUT)/logs/6_gds.log --fail-on '^FAIL ' \
		--inputs flow/scripts/gds.py flow/scripts/flow_settings.py flow/settings/final_$(LEVEL).tcl \
		$(OUT)/6_final.def $(PART_INPUTS) $(PART_GDS) \
		--outputs $(OUT)/6_final.gds \
		-- klayout -b -r flow/scripts/gds.py

# CI runs the partition through global placement
ci-flow:
	$(MAKE) gpl LEVEL=gpm_part BUILD=$(BUILD) THREADS=$(THREADS)

# Continuous integration
# Model self-check, function checks on both levels, the partition through global
# placement with its floorplan check, and the early constraint checks on both levels.
CI_OUT := $(BUILD)/ci
SIGNOFF = signoff run -j $(THREADS)

.PHONY: ci ci-model ci-function ci-early ci-floorplan

ci: ci-model ci-function ci-flow ci-floorplan ci-early
	@echo "ci: 5 passed, 0 failed"

ci-model:
	$(PYTHON) model/test_model.py --vectors tests/cases

ci-function:
	$(SIGNOFF) signoff/gpm_part.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_gpm_part
	$(SIGNOFF) signoff/gpm_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/function_gpm_top

ci-floorplan: ci-flow
	openroad -python -exit flow/check_floorplan.py gpm_part $(BUILD)/gpm_part/4_1_gpl.odb --chains \
		--bumps signoff/gpm_top.toml

ci-early: ci-flow
	$(MAKE) synth LEVEL=gpm_top BUILD=$(BUILD) THREADS=$(THREADS)
	$(SIGNOFF) signoff/gpm_part.toml --early $(BUILD)/gpm_part/4_1_gpl.odb --out $(CI_OUT)/early_gpm_part
	$(SIGNOFF) signoff/gpm_top.toml --early $(BUILD)/gpm_top/1_synth.v --out $(CI_OUT)/early_gpm_top

# Scan chains
# The top's description counts the partition chains from the partition's own description.
.PHONY: chains scan-sim

chains: place
ifeq ($(LEVEL),gpm_top)
	$(MAKE) chains LEVEL=gpm_part BUILD=$(BUILD) THREADS=$(THREADS)
endif
	openroad -python -exit flow/scripts/scan_chains.py $(LEVEL) $(OUT)/4_place.odb $(OUT)/scan_chains.txt
	openroad -python -exit flow/check_floorplan.py $(LEVEL) $(OUT)/4_place.odb --chains \
		$(if $(filter gpm_top,$(LEVEL)),--bumps signoff/gpm_top.toml)

# Shift through every chain of the placed netlist
scan-sim: chains
	BUILD=$(BUILD) THREADS=$(THREADS) tests/scan/run.sh $(LEVEL)

# Sign-off
# Each level is built to GDS and judged by signoff, then by the project's own checks.
# The partition goes first, because the top reads its views, GDS and chains.
.PHONY: signoff signoff-level checks checks-flat-timing checks-netlist-share checks-power-case \
	checks-chains checks-scan-sim checks-four-state checks-latency

# The partition's sign-off runs beside the top's build, into its own log. A level that
# fails goes on to the next, and the target fails at the end if any step failed.
signoff:
	$(MAKE) gds chains LEVEL=gpm_part BUILD=$(BUILD) THREADS=$(THREADS)
	status=0; \
	$(MAKE) signoff-level LEVEL=gpm_part BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > $(BUILD)/signoff_gpm_part.log 2>&1 & \
	part=$$!; \
	top_built=1; \
	$(MAKE) gds chains LEVEL=gpm_top BUILD=$(BUILD) THREADS=$(THREADS) || { status=1; top_built=0; }; \
	wait $$part || status=1; \
	echo "signoff: gpm_part, last lines of $(BUILD)/signoff_gpm_part.log"; \
	tail -n 40 $(BUILD)/signoff_gpm_part.log; \
	if [ $$top_built = 1 ]; then \
	  $(MAKE) signoff-level LEVEL=gpm_top BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	else \
	  echo "signoff: FAIL gpm_top was not built, so it was not judged"; \
	fi; \
	echo "signoff: make signoff ends with status $$status"; \
	exit $$status

# signoff's verdict and the project's checks run side by side, each whatever the other gives.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
CHECK_JOBS ?= 3
CHECK_THREADS ?= 2
signoff-level: gds chains
	status=0; \
	$(MAKE) -k -j $(CHECK_JOBS) checks LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(CHECK_THREADS) \
		> $(BUILD)/checks_$(LEVEL).log 2>&1 & \
	checks=$$!; \
	$(SIGNOFF) signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff_$(LEVEL) || status=1; \
	wait $$checks || status=1; \
	echo "signoff-level $(LEVEL): checks, last lines of $(BUILD)/checks_$(LEVEL).log"; \
	tail -n 40 $(BUILD)/checks_$(LEVEL).log; \
	echo "signoff-level $(LEVEL): status $$status"; \
	exit $$status

LEVEL_CHECKS = checks-netlist-share checks-chains checks-scan-sim
ifeq ($(LEVEL),gpm_top)
LEVEL_CHECKS += checks-four-state checks-latency checks-flat-timing checks-power-case \
	checks-netlist-bist checks-netlist-capture
endif

checks: $(LEVEL_CHECKS)

# A missing input stops each check here, since make has no rule for it.
FINAL_PART = $(BUILD)/gpm_part/6_final.v
FINAL_TOP = $(BUILD)/gpm_top/6_final.v
FINAL_SPEF = $(foreach corner,slow fast typ,$(BUILD)/gpm_top/6_final_$(corner).spef \
	$(BUILD)/gpm_part/6_final_$(corner).spef)
ifeq ($(LEVEL),gpm_top)
SCAN_SIM_PART = $(FINAL_PART)
endif

checks-flat-timing: $(FINAL_TOP) $(FINAL_PART) $(FINAL_SPEF)
	$(PYTHON) checks/flat_timing.py --build $(BUILD) --threads $(THREADS)

checks-netlist-share: $(OUT)/6_final.v $(OUT)/6_final.odb
	openroad -python -exit checks/netlist_share.py $(LEVEL) --build $(BUILD)

checks-power-case: $(FINAL_TOP) $(FINAL_PART) $(FINAL_SPEF) $(BUILD)/gpm_part/views/gpm_part_typ.lib
	$(PYTHON) checks/power_case.py --build $(BUILD) --threads $(THREADS)

checks-chains: $(OUT)/6_final.odb $(OUT)/scan_chains.txt $(BUILD)/gpm_part/scan_chains.txt
	openroad -python -exit checks/chains.py $(LEVEL) --build $(BUILD)

checks-scan-sim: $(OUT)/6_final.v $(OUT)/scan_chains.txt $(SCAN_SIM_PART)
	BUILD=$(BUILD) THREADS=$(THREADS) checks/scan_sim.sh $(LEVEL) $(OUT)/6_final.v $(OUT)/scan_chains.txt \
		$(SCAN_SIM_PART)

checks-four-state: $(FINAL_TOP) $(FINAL_PART)
	BUILD=$(BUILD) checks/four_state.sh rtl
	BUILD=$(BUILD) checks/four_state.sh $(FINAL_TOP) $(FINAL_PART)

checks-latency: $(FINAL_TOP) $(FINAL_PART)
	BUILD=$(BUILD) THREADS=$(THREADS) checks/latency.sh rtl
	BUILD=$(BUILD) THREADS=$(THREADS) checks/latency.sh $(FINAL_TOP) $(FINAL_PART)

# Hand-off views
# The GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode and chain
# description of a level go to HANDOFF with a manifest, and every view is read back
# once from there. Without LEVEL on the command line both levels are handed off.
.PHONY: handoff
HANDOFF = $(BUILD)/handoff/$(LEVEL)

ifeq ($(origin LEVEL),file)
handoff:
	$(MAKE) handoff LEVEL=gpm_part BUILD=$(BUILD) THREADS=$(THREADS)
	$(MAKE) handoff LEVEL=gpm_top BUILD=$(BUILD) THREADS=$(THREADS)
else
# The top's read-back takes the partition as a macro from its Liberty view, and
# compares the partition in the top's GDS with the partition's own.
ifeq ($(LEVEL),gpm_top)
HANDOFF_NEEDS = part-views
HANDOFF_PART = --part-views $(VIEWS) --part-gds $(PART_GDS)
endif

handoff: gds chains $(HANDOFF_NEEDS)
	$(PYTHON) flow/scripts/handoff.py $(LEVEL) --build $(OUT) --out $(HANDOFF) --logs $(OUT)/logs/handoff \
		--platform $(PLATFORM_DIR) --modes $(MODES) --jobs $(THREADS) $(HANDOFF_PART)
endif

# Integration figures
# The outline, pins, partition copies, bumps and the sign-off items that the
# integration notes quote, and at the top the scan_en tree on the flat SPEF that
# flat timing writes. Run it after make signoff, on the same build.
.PHONY: figures
FIGURES = $(BUILD)/figures
FLAT = $(BUILD)/gpm_top/flat_timing

figures: $(OUT)/6_final.odb $(BUILD)/signoff_$(LEVEL)/report.json
	mkdir -p $(FIGURES)
	openroad -python -exit flow/scripts/figures.py $(LEVEL) --build $(OUT) \
		--signoff $(BUILD)/signoff_$(LEVEL)/report.json > $(FIGURES)/$(LEVEL).txt || { cat $(FIGURES)/$(LEVEL).txt; exit 1; }
	cat $(FIGURES)/$(LEVEL).txt
ifeq ($(LEVEL),gpm_top)
	SETTLE_NETLISTS="$(FINAL_TOP) $(FINAL_PART)" SETTLE_TOP=gpm_top SETTLE_SPEF=$(FLAT)/flat_slow.spef \
		SETTLE_REPORT=$(FIGURES)/scan_en_settle.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		sta -no_init -no_splash -exit -threads $(THREADS) checks/scan_en_settle.tcl > $(FIGURES)/scan_en_settle.log 2>&1 \
		|| { tail -n 20 $(FIGURES)/scan_en_settle.log; exit 1; }
	grep '^settle: late' $(FIGURES)/scan_en_settle.log
	for corner in SS:slow FF:fast; do \
	  WINDOW_NETLISTS="$(FINAL_TOP) $(FINAL_PART)" WINDOW_TOP=gpm_top WINDOW_SPEF=$(FLAT)/flat_$${corner#*:}.spef \
	  WINDOW_CORNER=$${corner%:*} PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -no_splash -exit -threads $(THREADS) checks/scan_en_window.tcl > $(FIGURES)/scan_en_window_$${corner%:*}.log 2>&1 \
	  || { tail -n 20 $(FIGURES)/scan_en_window_$${corner%:*}.log; exit 1; }; \
	  grep '^window: .* ps' $(FIGURES)/scan_en_window_$${corner%:*}.log || exit 1; \
	done
	for corner in slow fast; do \
	  LEVEL=gpm_top BUILD=$(OUT) PLATFORM_DIR=$(PLATFORM_DIR) MARGIN_MODE=func MARGIN_CORNER=$$corner \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/view_margin.tcl > $(FIGURES)/view_margin_$$corner.log 2>&1 \
	  || { tail -n 20 $(FIGURES)/view_margin_$$corner.log; exit 1; }; \
	  ! grep '^FAIL' $(FIGURES)/view_margin_$$corner.log || exit 1; \
	  grep '^margin' $(FIGURES)/view_margin_$$corner.log || exit 1; \
	done
endif

# Test results on the final netlists
# BIST through the TAP (all 48 macros, single stuck bits, the masked-write fault and the
# paused TCK) and one scan load, capture and unload through every chain, on the final
# netlists of the top and the partition together.
.PHONY: checks-netlist-bist checks-netlist-capture
NETLIST_CHAINS = $(BUILD)/gpm_top/scan_chains.txt $(BUILD)/gpm_part/scan_chains.txt

checks-netlist-bist: $(FINAL_TOP) $(FINAL_PART)
	BUILD=$(BUILD) THREADS=$(THREADS) tests/netlist/bist.sh $(FINAL_TOP) $(FINAL_PART)

checks-netlist-capture: $(FINAL_TOP) $(FINAL_PART) $(NETLIST_CHAINS)
	BUILD=$(BUILD) THREADS=$(THREADS) tests/netlist/capture.sh $(FINAL_TOP) $(BUILD)/gpm_top/scan_chains.txt \
		$(FINAL_PART) $(BUILD)/gpm_part/scan_chains.txt

# Mutant proofs
# Equivalence proofs of the partition mutants that no testbench run can see.
.PHONY: formal
formal:
	BUILD=$(BUILD) tests/formal/run.sh
