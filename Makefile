# Moissac-MGT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT)/build
LEVELS := resolver_partition mgt
export TMPDIR := /tmp

# Flow runs
# Runs use a fixed thread count, because placement changes with it.
RESOLVERS ?=
VARIANT ?= $(if $(RESOLVERS),resolvers$(RESOLVERS),base)
NUM_CORES ?= 8
# Detailed routes and repairs run at their own fixed counts: in make signoff nothing runs beside the
# partition's, and only the partition's sign-off beside the top's. The router gave the same
# violations after every pass, wire length and vias at 6 threads as at 8 (route-13t6).
ROUTE_CORES_resolver_partition := 12
ROUTE_CORES_mgt := 12
route_cores = NUM_CORES=$(or $(ROUTE_CORES_$(1)),$(NUM_CORES))
PLACED ?= 3_3_place_gp
VIEW_STAGE ?= 6_final

# Cells that no level uses
# The platform assigns DONT_USE_CELLS in its own configuration, so the list goes on the command line.
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

# The top reads the partition's views and GDS from this build folder, also where BUILD names another
# (a clean build in another folder read them from the work tree's own build folder otherwise).
flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	PARTITION_VIEWS=$(BUILD)/resolver_partition/views \
	PARTITION_GDS=$(BUILD)/resolver_partition/results/asap7/resolver_partition/$(VARIANT)/6_final.gds \
	$(if $(RESOLVERS),RESOLVERS=$(RESOLVERS))
results = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)
logs = $(BUILD)/$(1)/logs/asap7/$(1)/$(VARIANT)

.PHONY: help
help:
	@echo "make bench                  run the testbench"
	@echo "make queue-overflow-case    show the partition queue's overflow assertion firing"
	@echo "make LEVEL-STAGE            run one stage of a level, LEVEL is one of $(LEVELS)"
	@echo "                            and STAGE one of synth, floorplan, global-place, place, cts, grt, route, finish"
	@echo "make LEVEL-vt-repair        swap cells of the routed database to other threshold voltages, for slew, setup and hold"
	@echo "make LEVEL-repair           repair slew and hold with new cells on the routed database"
	@echo "make mgt-clock-trim         trim the routed top's clock: slow drivers, long nets, leaf and partition balance"
	@echo "make resolver_partition-views"
	@echo "                            write the partition's LEF and slow, fast and typical Liberty for the top"
	@echo "make resolver_partition-picture"
	@echo "                            draw the routed partition into runs/"
	@echo "make ci                     everything that CI runs"
	@echo "make ci-flow                the partition through global placement, with the flow checks"
	@echo "make LEVEL-check-flow       hold a placed level to its constraints, macros and supplies"
	@echo "make check-floorplan        hold the placed partition to the floorplan and scan targets"
	@echo "make check-floorplan-case   show that check failing on a bad floorplan"
	@echo "make early                  signoff's early checks on every level"
	@echo "make xcheck                 four-state simulation: no control output unknown after reset"
	@echo "make xcheck-case            show that check failing on a design with an unreset output"
	@echo "make scan-shift             shift a pattern through every scan chain of both levels"
	@echo "make LEVEL-scan-shift       the same for one level"
	@echo "make scan-shift-case        show that check failing on a flop whose scan enable is tied low"
	@echo "make flat-timing            time both levels flat in sta, every mode at slow and fast"
	@echo "make flat-timing-case       show flat timing failing on a netlist its parasitics lack and on a tight budget"
	@echo "make check-targets          the targets that signoff does not measure, on each final database"
	@echo "make check-targets-case     show that check failing on a channel wider than 12 um"
	@echo "make signoff                build both revisions of every level to GDS, sign them off, run the project's"
	@echo "                            own checks on both and write the hand-off views"
	@echo "make mgt-eco                build the top's ECO revision from its base routed database"
	@echo "make scan-shift-eco, check-targets-eco, flat-timing-eco"
	@echo "                            the own checks on the ECO revision"
	@echo "make views                  hand-off views of both levels and both revisions into build/views"
	@echo "make check-eco-size         hold each level's ECO to 2% of its instances added or moved"
	@echo "make check-eco-size-case    show that check failing on bad reports"

# Testbench
.PHONY: bench
bench:
	bash tb/run.sh

# Partition queue overflow, which must fire the queue's assertion
# The run is expected to stop on the assertion, so its exit status is not judged, only its log.
QUEUE_OVERFLOW := $(BUILD)/queue_overflow
QUEUE_OVERFLOW_ARGS ?=

.PHONY: queue-overflow-case
queue-overflow-case:
	@echo "queue-overflow-case: building request_queue alone in $(QUEUE_OVERFLOW)"
	mkdir -p $(QUEUE_OVERFLOW)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module queue_overflow_tb \
		-Mdir $(QUEUE_OVERFLOW)/obj -o queue_overflow_tb rtl/mgt_pkg.sv rtl/clock_gate.sv rtl/request_queue.sv \
		tb/models/ICGx2_ASAP7_75t_R.sv tests/cases/queue_overflow_tb.sv > $(QUEUE_OVERFLOW)/build.log 2>&1 \
		|| { echo "queue-overflow-case: the build failed, see $(QUEUE_OVERFLOW)/build.log"; exit 1; }
	@echo "queue-overflow-case: pushing without pops until the queue is full, and once more"
	$(QUEUE_OVERFLOW)/obj/queue_overflow_tb $(QUEUE_OVERFLOW_ARGS) 2>&1 | tee $(QUEUE_OVERFLOW)/run.log || true
	if ! sed -n '/^queue full/,$$p' $(QUEUE_OVERFLOW)/run.log | grep -q 'request_queue.sv:[0-9]*: Assertion failed'; then \
		echo "queue-overflow-case: the overflow assertion did not fire after the queue was full"; exit 1; \
	fi
	@echo "queue-overflow-case: the overflow assertion fired on the push into a full queue, as it must"

# Partition views for the top
# Each corner is written by an OpenROAD run of its own, since with several corners loaded every view gets the slow clock-to-output.
VIEWS := $(BUILD)/resolver_partition/views
PARTITION_VIEWS := $(VIEWS)/resolver_partition.lef $(foreach corner,slow fast typ,$(VIEWS)/resolver_partition_$(corner).lib)
mgt_needs := $(PARTITION_VIEWS)

.PHONY: resolver_partition-views
resolver_partition-views: $(PARTITION_VIEWS)

# A stamp names the stage that the views were written from, so that a run from another stage rewrites them.
.PRECIOUS: $(VIEWS)/stage-%
$(VIEWS)/stage-%:
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/stage-*
	touch $@

$(PARTITION_VIEWS) &: $(VIEWS)/stage-$(VIEW_STAGE) $(call results,resolver_partition)/$(VIEW_STAGE).odb $(PROJECT)/flow/scripts/write_views.tcl
	for corner in slow fast typ; do \
		$(call flow,resolver_partition) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=$(VIEW_STAGE).odb VIEWS_DIR=$(VIEWS); \
	done

# Stages of a level
# A stage target always reruns its stage, on the database of the stage before it. That database is built
# where it is missing, and synthesis is also rerun after a change to the RTL or the constraints, which it
# copies into its database. Later databases never rebuild the earlier ones.
RTL := $(wildcard $(PROJECT)/rtl/*.sv)
missing = $(if $(wildcard $(1)),,$(1))

vt_repair = $(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/vt_repair.tcl RUN_LOG_NAME_STEM=5_4_vt_find \
		VT_STEP=find VT_SOURCE=5_route.odb; \
	$(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/vt_repair.tcl RUN_LOG_NAME_STEM=5_4_vt_swap \
		VT_STEP=swap VT_SOURCE=5_route.odb VT_TARGET=5_route.odb

# Repair with new cells on the routed database, written in its place, at the slow corner alone
# where the level names no other corners (flow/scripts/eco_repair.tcl)
REPAIR_CORNERS_mgt := slow fast

# Where the router stops with DRT-1231 on a pin without an access point, the pin's net is routed
# again too in the next try, up to four tries (flow/scripts/route_tries.sh).
eco_tries = $(PROJECT)/flow/scripts/route_tries.sh $(call results,$(1))/$(3).unroute $(call logs,$(1))/$(3).log \
	$(call flow,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) CORNERS="$(or $(REPAIR_CORNERS_$(1)),slow)" $(4)
route_repair = $(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_repair_extract \
		ECO_STEP=extract ECO_SOURCE=5_route.odb; \
	$(call eco_tries,$(1),$(PROJECT)/flow/scripts/eco_repair.tcl,5_5_repair,ECO_STEP=repair ECO_SOURCE=5_route.odb ECO_TARGET=5_route.odb $(call route_cores,$(1)))

# Clock trim on the routed database, at the slow corner alone, written in its place: slow clock
# drivers sized up, long clock nets split, and the leaves and partitions balanced
# (flow/mgt/clock_trim.tcl)
clock_trim = $(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/mgt/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim_extract \
		CORNERS=slow TRIM_STEP=extract; \
	$(call eco_tries,$(1),$(PROJECT)/flow/mgt/clock_trim.tcl,5_4_clock_trim,TRIM_STEP=trim)

# Levels whose route stage ends with that repair
# In the partition's route-10, one select net of 48 loads (an INVx8 SLVT driver over 27 by 57 um) came
# out of detailed routing with 20 pins up to 365 ps against the 320 ps limit, which met on the global
# routes; the threshold voltage swap cannot speed up an SLVT driver. Its detailed route takes minutes.
ROUTE_REPAIR_LEVELS := resolver_partition mgt

# Levels whose route stage trims the clock before the threshold voltage repair
# In mgt-signoff-6 the top's port registers spread 87.8 ps about their mean, and the partitions came
# 81 ps after the top's registers, against 26 ps and 10 ps on the estimates that built and balanced
# the tree.
# It is off (CLOCK_TRIM in flow/mgt/config.mk): its first routed trial left the skew wider.
CLOCK_TRIM_LEVELS :=

clock_slew = $(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=4_2_clock_slew \
		CORNERS=typ CLOCK_SLEW_SOURCE=4_cts.odb

# Steps of make signoff after the build groups read the databases and never build them: where a
# build failed and make deleted its database, the later steps each started the route again, side
# by side in one build folder (mgt-route-12).
no_build = $(if $(NO_BUILD),@echo "$@ is missing or out of date: NO_BUILD forbids building it"; exit 1)

define level_stages
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-vt-repair $(1)-repair $(1)-clock-trim $(1)-finish

$(1)-synth: $($(1)_needs)
	$(call flow,$(1)) clean_synth
	$(call flow,$(1)) synth

$(call results,$(1))/1_synth.odb $(call results,$(1))/1_2_yosys.v &: $(RTL) $(wildcard $(PROJECT)/constraints/$(1).*.sdc) | $($(1)_needs)
	$$(no_build)
	$(call flow,$(1)) synth

$(1)-floorplan: $(call results,$(1))/1_synth.odb
	$(call flow,$(1)) do-floorplan

$(call results,$(1))/2_floorplan.odb: $(call missing,$(call results,$(1))/1_synth.odb)
	$$(no_build)
	$(call flow,$(1)) do-floorplan

$(1)-global-place: $(call results,$(1))/2_floorplan.odb
	$(call flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(call results,$(1))/3_3_place_gp.odb: $(call missing,$(call results,$(1))/2_floorplan.odb)
	$$(no_build)
	$(call flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(1)-place: $(call results,$(1))/2_floorplan.odb
	$(call flow,$(1)) do-place

$(call results,$(1))/3_place.odb: $(call missing,$(call results,$(1))/2_floorplan.odb)
	$$(no_build)
	$(call flow,$(1)) do-place

$(1)-cts: $(call results,$(1))/3_place.odb
	$(call flow,$(1)) do-cts
	$(call clock_slew,$(1))

$(call results,$(1))/4_cts.odb: $(call missing,$(call results,$(1))/3_place.odb)
	$$(no_build)
	$(call flow,$(1)) do-cts
	$(call clock_slew,$(1))

$(1)-grt: $(call results,$(1))/4_cts.odb
	$(call flow,$(1)) do-grt

$(call results,$(1))/5_1_grt.odb: $(call missing,$(call results,$(1))/4_cts.odb)
	$$(no_build)
	$(call flow,$(1)) do-grt

$(1)-route: $(call results,$(1))/5_1_grt.odb
	$(call flow,$(1)) do-5_2_route $(call route_cores,$(1))
	$(call flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(filter $(1),$(CLOCK_TRIM_LEVELS)),$(call clock_trim,$(1)))
	$(call vt_repair,$(1))
	$(if $(filter $(1),$(ROUTE_REPAIR_LEVELS)),$(call route_repair,$(1)))

$(call results,$(1))/5_route.odb: $(call missing,$(call results,$(1))/5_1_grt.odb)
	$$(no_build)
	$(call flow,$(1)) do-5_2_route $(call route_cores,$(1))
	$(call flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(filter $(1),$(CLOCK_TRIM_LEVELS)),$(call clock_trim,$(1)))
	$(call vt_repair,$(1))
	$(if $(filter $(1),$(ROUTE_REPAIR_LEVELS)),$(call route_repair,$(1)))

# Slew repair by threshold voltage on the routed database, written in its place
$(1)-vt-repair: $(call results,$(1))/5_route.odb
	$(call vt_repair,$(1))

# The same repair as a stage of its own, for a level that its route stage does not repair
$(1)-repair: $(call results,$(1))/5_route.odb
	$(call route_repair,$(1))

# The clock trim as a stage of its own
$(1)-clock-trim: $(call results,$(1))/5_route.odb
	$(call clock_trim,$(1))

$(1)-finish: $(call results,$(1))/5_route.odb
	$(call flow,$(1)) do-finish
	$(call flow,$(1)) do-gds

$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds &: $(call missing,$(call results,$(1))/5_route.odb)
	$$(no_build)
	$(call flow,$(1)) do-finish
	$(call flow,$(1)) do-gds
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# Checks on a placed level
# The flow checks read the database against each mode's committed constraints.
define level_checks
.PHONY: $(1)-check-flow $(1)-check-floorplan

$(1)-check-flow: $(call results,$(1))/$(PLACED).odb
	for sdc in $(wildcard $(PROJECT)/constraints/$(1).*.sdc); do \
		$(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/scripts/check_flow.tcl \
			RUN_LOG_NAME_STEM=check_flow_$$$$(basename $$$$sdc .sdc) CHECK_DATABASE=$(PLACED).odb CHECK_SDC=$$$$sdc; \
	done

$(1)-check-floorplan: $(call results,$(1))/$(PLACED).odb
	$(call flow,$(1)) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$(PLACED).odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

.PHONY: check-floorplan check-floorplan-case
check-floorplan: resolver_partition-check-floorplan

# Show the check failing on a partition whose west SRAM is not mirrored, and on a forked scan chain
check-floorplan-case: $(call results,resolver_partition)/$(PLACED).odb
	if $(call flow,resolver_partition) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan_case CHECK_DATABASE=$(PLACED).odb \
		CHECK_CASE=$(PROJECT)/tests/cases/unmirrored_sram.tcl; then \
		echo "check-floorplan-case: the check passed a bad floorplan"; exit 1; \
	fi
	grep -q "^FAIL macro orientation" $(call logs,resolver_partition)/check_floorplan_case.log
	@echo "check-floorplan-case: the check failed on the bad floorplan, as it must"
	if $(call flow,resolver_partition) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan_fork CHECK_DATABASE=$(PLACED).odb \
		CHECK_CASE=$(PROJECT)/tests/cases/scan_chain_fork.tcl; then \
		echo "check-floorplan-case: the check passed a forked scan chain"; exit 1; \
	fi
	grep -q "^FAIL scan chain fork" $(call logs,resolver_partition)/check_floorplan_fork.log
	@echo "check-floorplan-case: the check failed on the forked scan chain, as it must"

# Picture of the routed partition
.PHONY: resolver_partition-picture
resolver_partition-picture: $(call results,resolver_partition)/6_final.odb
	klayout -zz -r $(PROJECT)/flow/scripts/layout_picture.py \
		-rd def_file=$(call results,resolver_partition)/6_final.def \
		-rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
		-rd picture_width=500 \
		-rd png_file=$(PROJECT)/runs/resolver_partition_routed.png

# Partition flow for CI
# It skips the flow's stage reports, which change no database and take about 90 s.
.PHONY: ci-flow
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) -j1 --no-print-directory resolver_partition-synth resolver_partition-floorplan resolver_partition-global-place \
		resolver_partition-check-flow PLACED=3_3_place_gp SKIP_REPORT_METRICS=1; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

# Early sign-off checks
.PHONY: early
# Each level is checked even where the other fails.
early: $(call results,resolver_partition)/$(PLACED).odb $(call results,mgt)/1_2_yosys.v
	status=0; \
	signoff run signoff/resolver_partition.toml --early $(call results,resolver_partition)/$(PLACED).odb || status=1; \
	signoff run signoff/mgt.toml --early $(call results,mgt)/1_2_yosys.v || status=1; \
	exit $$status

# Everything that CI runs
# The top's synthesis reads views of the globally placed partition, which CI builds anyway.
.PHONY: ci
# The two halves run side by side, and every make below them runs one job at a time,
# because flow stages of one level share a build folder.
ci:
	$(MAKE) --no-print-directory -j 2 -O ci-function ci-layout

# Function checks of both levels, beside the layout work
.PHONY: ci-function
ci-function:
	for config in signoff/resolver_partition.toml signoff/mgt.toml; do \
		signoff run $$config --only lock,design,bench,coverage,mutants || exit 1; \
	done
	$(MAKE) -j1 --no-print-directory xcheck xcheck-case queue-overflow-case check-eco-size-case

# Four-state reset check, and the same check failing on a design with an unreset output
.PHONY: xcheck xcheck-case
xcheck:
	bash scripts/xcheck.sh

xcheck-case:
	if bash scripts/xcheck.sh --patch tests/cases/xcheck_cfg_out_valid_no_reset.patch --out build/xcheck_case; then \
		echo "xcheck-case: the check passed a design with an unreset output"; exit 1; \
	fi
	@echo "xcheck-case: the check failed on the bad design, as it must"

# Partition placement, its checks, and the early checks of both levels
.PHONY: ci-layout
ci-layout:
	$(MAKE) -j1 --no-print-directory ci-flow
	$(MAKE) -j1 --no-print-directory check-floorplan check-floorplan-case PLACED=3_3_place_gp
	$(MAKE) -j1 --no-print-directory early PLACED=3_3_place_gp VIEW_STAGE=3_3_place_gp

# Scan shift simulation
# Each level is checked even where the other fails.
.PHONY: scan-shift scan-shift-case $(LEVELS:%=%-scan-shift)
scan-shift:
	status=0; \
	$(MAKE) -j1 --no-print-directory resolver_partition-scan-shift || status=1; \
	$(MAKE) -j1 --no-print-directory mgt-scan-shift || status=1; \
	exit $$status

resolver_partition-scan-shift: $(call results,resolver_partition)/6_final.odb
	bash scripts/scan_shift.sh --level resolver_partition --netlist $(call results,resolver_partition)/6_final.v \
		--out $(BUILD)/scan_shift/resolver_partition

# The top's chains 0 to 35 run through the partition's own netlist.
mgt-scan-shift: $(call results,mgt)/6_final.odb $(call results,resolver_partition)/6_final.odb
	bash scripts/scan_shift.sh --level mgt --netlist $(call results,mgt)/6_final.v \
		--netlist $(call results,resolver_partition)/6_final.v --out $(BUILD)/scan_shift/mgt

# Show the check failing on a partition whose first scan flop by name has its scan enable tied low
scan-shift-case: $(call results,resolver_partition)/6_final.odb
	if bash scripts/scan_shift.sh --level resolver_partition --netlist $(call results,resolver_partition)/6_final.v \
		--out $(BUILD)/scan_shift/case --case tests/cases/scan_shift_flop_enable_low.tcl; then \
		echo "scan-shift-case: the check passed a netlist with a flop that does not shift"; exit 1; \
	fi
	@echo "scan-shift-case: the check failed on the bad netlist, as it must"

# Flat timing
# Each mode and corner is one sta session on four threads, run one after another.
# FLAT_TIMING_ARGS can name other netlists and parasitics (scripts/flat_timing.sh --help).
.PHONY: flat-timing flat-timing-case
flat-timing:
	bash scripts/flat_timing.sh $(FLAT_TIMING_ARGS)

# Show flat timing failing on a netlist with a buffer that its parasitics lack, and on a reset
# budget 400 ps tighter than the partition's, which every partition copy must miss
flat-timing-case:
	if bash scripts/flat_timing.sh --out $(BUILD)/flat_timing_case --modes func --corners slow \
		--case tests/cases/flat_timing_unextracted_buffer.tcl $(FLAT_TIMING_ARGS); then \
		echo "flat-timing-case: the check passed a netlist without parasitics"; exit 1; \
	fi
	grep -q "lack parasitics" $(BUILD)/flat_timing_case/func_slow.log
	@echo "flat-timing-case: flat timing failed on the unextracted buffer, as it must"
	if bash scripts/flat_timing.sh --out $(BUILD)/flat_timing_case/budget --modes func --corners slow \
		--budget-case tests/cases/flat_timing_tight_reset_budget.sdc $(FLAT_TIMING_ARGS); then \
		echo "flat-timing-case: the check passed a reset budget that no partition meets"; exit 1; \
	fi
	test $$(grep -c "^miss .*/core_rst_n  arrival" $(BUILD)/flat_timing_case/budget/func_slow.log) -eq 4
	@echo "flat-timing-case: flat timing failed on the tight reset budget, as it must"

# Targets that sign-off does not measure, on each level's final database
# LEVEL picks one level and DATABASE another database of it.
.PHONY: check-targets check-targets-case
check-targets:
	status=0; \
	for level in $(or $(LEVEL),$(LEVELS)); do \
		database=$(or $(DATABASE),$(BUILD)/$$level/results/asap7/$$level/$(VARIANT)/6_final.odb); \
		TARGETS_LEVEL=$$level TARGETS_DATABASE=$$database \
			openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl || status=1; \
	done; \
	exit $$status

# Show the check failing on a top whose channel is too wide, and on a partition whose core is too large
check-targets-case:
	mkdir -p $(BUILD)/check_targets_case
	if TARGETS_LEVEL=mgt TARGETS_DATABASE=$(or $(DATABASE),$(call results,mgt)/6_final.odb) \
		TARGETS_CASE=tests/cases/check_targets_wide_channel.tcl \
		openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl \
		| tee $(BUILD)/check_targets_case/check_targets.log; then \
		echo "check-targets-case: the check passed a channel wider than the limit"; exit 1; \
	fi
	grep -q "^FAIL plain channels" $(BUILD)/check_targets_case/check_targets.log
	@echo "check-targets-case: the check failed on the wide channel, as it must"
	if TARGETS_LEVEL=resolver_partition TARGETS_DATABASE=$(call results,resolver_partition)/6_final.odb \
		TARGETS_CASE=tests/cases/check_targets_sparse_partition.tcl \
		openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl \
		| tee $(BUILD)/check_targets_case/check_targets_partition.log; then \
		echo "check-targets-case: the check passed a partition below its utilization"; exit 1; \
	fi
	grep -q "^FAIL partition utilization" $(BUILD)/check_targets_case/check_targets_partition.log
	@echo "check-targets-case: the check failed on the large partition core, as it must"

# Whole sign-off
# It builds each level from its sources to GDS, runs signoff on it and then the project's own
# checks. Every step runs even where an earlier one fails, so that one run shows every miss.
# Steps of one group run side by side, each with its log in build/signoff_steps: the partition's
# sign-off beside the top's flow, and the top's sign-off beside the checks on the routed levels.
# Flat timing reads both levels' extracted parasitics from their sign-off runs, so it comes last.
# It takes hours, so CI leaves it out.
# The ECO revision follows: the top's ECO is built on the base's routed database beside the base's
# checks, then signed off and checked like the base, and the hand-off views of both come last.
SIGNOFF_GROUPS := resolver_partition-views \
	"signoff-resolver_partition mgt-build" \
	"signoff-mgt scan-shift scan-shift-case xcheck xcheck-case check-targets check-targets-case mgt-eco-build signoff-resolver_partition-eco" \
	"flat-timing flat-timing-case signoff-mgt-eco scan-shift-eco check-targets-eco" \
	"flat-timing-eco check-eco-size views"
# The first groups build the levels' databases; in the later ones only the ECO's build step builds,
# and every other step reads what is there (NO_BUILD).
SIGNOFF_BUILD_GROUPS ?= 2
SIGNOFF_STEPS := signoff-resolver_partition mgt-build signoff-mgt scan-shift scan-shift-case xcheck xcheck-case \
	flat-timing flat-timing-case check-targets check-targets-case mgt-eco-build signoff-resolver_partition-eco \
	signoff-mgt-eco scan-shift-eco check-targets-eco flat-timing-eco

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	mkdir -p $(BUILD)/signoff_steps
	failed=""; \
	number=0; \
	for group in $(SIGNOFF_GROUPS); do \
		jobs=""; \
		number=$$((number + 1)); \
		no_build=$$([ $$number -gt $(SIGNOFF_BUILD_GROUPS) ] && echo NO_BUILD=1 || true); \
		for step in $$group; do \
			echo "signoff: $$step started at $$(date +%H:%M)"; \
			case $$step in *-build) builds="";; *) builds=$$no_build;; esac; \
			$(MAKE) -j1 --no-print-directory $$step $$builds > $(BUILD)/signoff_steps/$$step.log 2>&1 & \
			jobs="$$jobs $$!:$$step"; \
		done; \
		for job in $$jobs; do \
			step=$${job#*:}; \
			if wait $${job%%:*}; then \
				echo "signoff: $$step passed at $$(date +%H:%M)"; \
			else \
				echo "signoff: $$step failed at $$(date +%H:%M), see build/signoff_steps/$$step.log"; \
				failed="$$failed $$step"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: mgt-build
mgt-build: $(call results,mgt)/6_final.gds

signoff-resolver_partition: $(call results,resolver_partition)/6_final.gds
	signoff run signoff/resolver_partition.toml

signoff-mgt: $(call results,mgt)/6_final.gds
	signoff run signoff/mgt.toml

# ECO revision
# Each level's ECO starts from its base database, which the targets above build, and writes the
# variant eco beside it. The top's ECO moves the fill pins and routes their nets again, swaps
# threshold voltages on the extracted wires, and adds cells only where that leaves a miss.
ECO_VARIANT := eco
ECO_SDC := $(PROJECT)/constraints/mgt_eco.func.sdc
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
eco_logs = $(BUILD)/mgt/logs/asap7/mgt/$(ECO_VARIANT)
eco_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/mgt/config.mk \
	WORK_HOME=$(BUILD)/mgt \
	FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	SDC_FILE=$(ECO_SDC) \
	FLOW_SDC=$(ECO_SDC) \
	PARTITION_VIEWS=$(VIEWS) \
	PARTITION_GDS=$(call results,resolver_partition)/6_final.gds

.PHONY: mgt-eco resolver_partition-eco signoff-mgt-eco signoff-resolver_partition-eco check-eco-size check-eco-size-case

# The Vt repair loads both corners, as in the base's route stage, so that its hold rounds see the
# fast corner. The ECO's own repair of the mask and fill paths loads the slow corner alone, because
# the port budgets count from the register nearest the mean clock arrival of the corners loaded,
# and sign-off loads one a run.
mgt-eco: $(call results,mgt)/6_final.odb $(call results,resolver_partition)/6_final.gds
	@echo "mgt-eco: moving the fill pins of $(call results,mgt)/6_final.odb into $(call eco_results,mgt)"
	$(PROJECT)/flow/scripts/route_tries.sh $(call eco_results,mgt)/5_6_eco_pins.unroute $(eco_logs)/5_6_eco_pins.log \
		$(eco_flow) run RUN_SCRIPT=$(PROJECT)/flow/mgt/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_pins \
		ECO_STEP=pins ECO_BASE=$(call results,mgt)/6_final.odb
	@echo "mgt-eco: threshold voltage repair against $(ECO_SDC)"
	$(eco_flow) run RUN_SCRIPT=$(PROJECT)/flow/scripts/vt_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_vt_find \
		VT_STEP=find VT_SOURCE=5_route.odb
	$(eco_flow) run RUN_SCRIPT=$(PROJECT)/flow/scripts/vt_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_vt_swap \
		VT_STEP=swap VT_SOURCE=5_route.odb VT_TARGET=5_route.odb VT_CLOCK_FROZEN=1
	@echo "mgt-eco: repair with new cells where a mask or fill path still misses"
	$(eco_flow) run RUN_SCRIPT=$(PROJECT)/flow/mgt/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_extract \
		CORNERS=slow ECO_STEP=extract
	$(PROJECT)/flow/scripts/route_tries.sh $(call eco_results,mgt)/5_6_eco_repair.unroute $(eco_logs)/5_6_eco_repair.log \
		$(eco_flow) run RUN_SCRIPT=$(PROJECT)/flow/mgt/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_repair \
		CORNERS=slow ECO_STEP=repair
	@echo "mgt-eco: final report and GDS"
	$(eco_flow) do-finish
	$(eco_flow) do-gds

# The top alone meets the ECO's budgets, so the partition's ECO revision is its base database.
# The files are copies, and sign-off's frozen comparison starts from the base's DEF.
resolver_partition-eco: $(call results,resolver_partition)/6_final.gds
	@echo "resolver_partition-eco: the top alone meets the ECO's budgets, so the partition's ECO revision is its base database"
	mkdir -p $(call eco_results,resolver_partition)
	for file in 1_2_yosys.v 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.def; do \
		rm -f $(call eco_results,resolver_partition)/$$file; \
		cp $(call results,resolver_partition)/$$file $(call eco_results,resolver_partition)/$$file; \
		cmp $(call results,resolver_partition)/$$file $(call eco_results,resolver_partition)/$$file; \
	done
	@echo "resolver_partition-eco: every file of the ECO revision equals the base's byte for byte"
	ls -l $(call eco_results,resolver_partition)

signoff-resolver_partition-eco: resolver_partition-eco
	signoff run signoff/resolver_partition_eco.toml

signoff-mgt-eco: $(call eco_results,mgt)/6_final.gds
	signoff run signoff/mgt_eco.toml

$(call eco_results,mgt)/6_final.gds:
	$(no_build)
	$(MAKE) -j1 --no-print-directory mgt-eco

.PHONY: mgt-eco-build scan-shift-eco check-targets-eco flat-timing-eco
mgt-eco-build: $(call eco_results,mgt)/6_final.gds

# The own checks on the ECO revision: the top's chains through its ECO netlist, its targets on its ECO
# database (the partition's ECO revision is its base database, which the base's checks cover), and
# flat timing across both levels' ECO sign-off netlists and parasitics under the ECO's budgets
scan-shift-eco: $(call eco_results,mgt)/6_final.gds $(call results,resolver_partition)/6_final.odb
	bash scripts/scan_shift.sh --level mgt --netlist $(call eco_results,mgt)/6_final.v \
		--netlist $(call results,resolver_partition)/6_final.v --out $(BUILD)/scan_shift/mgt_eco

check-targets-eco: $(call eco_results,mgt)/6_final.gds
	$(MAKE) -j1 --no-print-directory check-targets LEVEL=mgt DATABASE=$(call eco_results,mgt)/6_final.odb

flat-timing-eco:
	bash scripts/flat_timing.sh --out $(BUILD)/flat_timing_eco --func-sdc constraints/mgt_eco.func.sdc \
		--top-netlist build/signoff/mgt_eco/layout/final.v --top-spef build/signoff/mgt_eco/parasitics/CORNER.spef \
		--partition-netlist build/signoff/resolver_partition_eco/layout/final.v \
		--partition-spef build/signoff/resolver_partition_eco/parasitics/CORNER.spef

# Cells added and moved by each level's ECO, against 2% of its instances
# Each level's count comes from its base sign-off run, and the figures from its ECO sign-off run.
check-eco-size:
	status=0; \
	for level in mgt resolver_partition; do \
		tclsh scripts/check_eco_size.tcl --report $(BUILD)/signoff/$${level}_eco/report.json \
			--count $(BUILD)/signoff/$$level/report.json || status=1; \
	done; \
	exit $$status

# Show the check failing on a report with too many moves and on one without a figure, and passing on a good one
check-eco-size-case:
	if tclsh scripts/check_eco_size.tcl --report tests/cases/eco_size_too_many_moves.json; then \
		echo "check-eco-size-case: the check passed an ECO with too many moves"; exit 1; \
	fi
	if tclsh scripts/check_eco_size.tcl --report tests/cases/eco_size_no_moves_figure.json; then \
		echo "check-eco-size-case: the check passed a report without the moved cells"; exit 1; \
	fi
	tclsh scripts/check_eco_size.tcl --report tests/cases/eco_size_within_limit.json
	@echo "check-eco-size-case: the check failed on the bad reports and passed the good one, as it must"

# Top-level targets
include $(PROJECT)/flow/mgt/targets.mk
