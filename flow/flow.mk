# PHYSICAL FLOW
# Each stage writes one database under build/BLOCK. A stage reruns when the
# hash of its inputs changes (build/BLOCK/stamps), not when a file is merely
# touched, so an unchanged netlist does not start placement again.

THREADS ?= 4
BUILD ?= build
RTL_DIR ?= rtl
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME THREADS RTL_DIR
export TMPDIR ?= /tmp
export TERM ?= xterm

PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_CACHE := $(BUILD)/lib
LIB_SOURCES := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,asap7sc7p5t_$(group)))

RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.v))
FLOW_COMMON := flow/lib/settings.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/die.tcl

.PHONY: FORCE

# LIBRARY CACHE
# ABC reads plain Liberty, so the slow corner is unzipped once into the build folder.
$(LIB_CACHE)/.done:
	@mkdir -p $(LIB_CACHE)
	@for source in $(LIB_SOURCES); do \
	  target=$(LIB_CACHE)/$${source%.gz}; \
	  case $$source in *.gz) gzip -dc $(PLATFORM_LIB)/$$source > $$target ;; *) cp $(PLATFORM_LIB)/$$source $$target ;; esac; \
	done
	@touch $@

# $(call stamp,BLOCK,STAGE,FILES) rewrites the stamp only when the hash changes.
define stamp
	@mkdir -p $(BUILD)/$(1)/stamps
	@sha1sum $(3) > $(BUILD)/$(1)/stamps/$(2).sha.new
	@if cmp -s $(BUILD)/$(1)/stamps/$(2).sha.new $(BUILD)/$(1)/stamps/$(2).sha; then \
	  rm $(BUILD)/$(1)/stamps/$(2).sha.new; else mv $(BUILD)/$(1)/stamps/$(2).sha.new $(BUILD)/$(1)/stamps/$(2).sha; fi
endef

# $(call run,BLOCK,STAGE,COMMAND) keeps the log and shows its end on failure.
define run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
	echo "[$(1)] $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

# LAYOUT
PLATFORM := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
STD_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STD_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach name,fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM)/lef/$(name).lef)
PYTHON_EXE ?= python3

# STAGES
# $(call block_rules,BLOCK,EXTRA_FLOORPLAN_INPUTS,EXTRA_GDS,TOP_CELL,EXTRA_LEFS)
define block_rules
$(BUILD)/$(1)/stamps/synth.sha: $(LIB_CACHE)/.done FORCE
	$$(call stamp,$(1),synth,$(RTL_FILES) flow/lib/synth.tcl flow/lib/settings.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	$$(call run,$(1),1_synth,$(YOSYS) -c flow/lib/synth.tcl)

$(BUILD)/$(1)/stamps/floorplan.sha: $(BUILD)/$(1)/1_synth.v $(2) FORCE
	$$(call stamp,$(1),floorplan,$$(filter-out FORCE,$$^) $(FLOW_COMMON) flow/lib/floorplan.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)/func.sdc)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	$$(call run,$(1),2_floorplan,$(OPENROAD_RUN) flow/lib/floorplan.tcl)

$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$(1),place,$(BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/lib/place.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/scan.tcl constraints/$(1)/func.sdc)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place.sha
	$$(call run,$(1),3_place,$(OPENROAD_RUN) flow/lib/place.tcl)

$(BUILD)/$(1)/stamps/cts.sha: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$(1),cts,$(BUILD)/$(1)/3_place.odb $(FLOW_COMMON) flow/lib/cts.tcl \
	  flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	$$(call run,$(1),4_cts,$(OPENROAD_RUN) flow/lib/cts.tcl)

$(BUILD)/$(1)/stamps/hold.sha: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stamp,$(1),hold,$(BUILD)/$(1)/4_cts.odb $(FLOW_COMMON) flow/lib/hold.tcl flow/$(1)/setup.tcl \
	  $(foreach mode,$(HOLD_MODES_$(1)) func,constraints/$(1)/$(mode).sdc))

$(BUILD)/$(1)/4_hold.odb: $(BUILD)/$(1)/stamps/hold.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@cp $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/4_hold.work.odb
	@for mode in $(HOLD_MODES_$(1)) func; do \
	  echo "[$(1)] 4_hold $$$$mode"; start=$$$$(date +%s); \
	  BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) MODE=$$$$mode $(OPENROAD_RUN) flow/lib/hold.tcl \
	    > $(BUILD)/$(1)/logs/4_hold_$$$$mode.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/4_hold_$$$$mode.log; echo "[$(1)] 4_hold $$$$mode failed"; exit 1; }; \
	  echo "[$(1)] 4_hold $$$$mode took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt; \
	done
	@mv $(BUILD)/$(1)/4_hold.work.odb $(BUILD)/$(1)/4_hold.odb

$(BUILD)/$(1)/stamps/grt.sha: $(BUILD)/$(1)/4_hold.odb FORCE
	$$(call stamp,$(1),grt,$(BUILD)/$(1)/4_hold.odb $(FLOW_COMMON) flow/lib/grt.tcl flow/$(1)/setup.tcl \
	  constraints/$(1)/func.sdc)

$(BUILD)/$(1)/5_grt.odb: $(BUILD)/$(1)/stamps/grt.sha
	$$(call run,$(1),5_grt,$(OPENROAD_RUN) flow/lib/grt.tcl)
	@sed -n '/Final congestion report/,/^Total /p' $(BUILD)/$(1)/logs/5_grt.log > $(BUILD)/$(1)/reports/5_grt_overflow.txt

$(BUILD)/$(1)/stamps/repair.sha: $(BUILD)/$(1)/5_grt.odb FORCE
	$$(call stamp,$(1),repair,$(BUILD)/$(1)/5_grt.odb $(FLOW_COMMON) flow/lib/repair.tcl $(wildcard flow/$(1)/repair.tcl) flow/$(1)/setup.tcl \
	  constraints/$(1)/func.sdc)

$(BUILD)/$(1)/5_repair.odb: $(BUILD)/$(1)/stamps/repair.sha
	$$(call run,$(1),5_repair,$(OPENROAD_RUN) flow/lib/repair.tcl)
	@sed -n '/Final congestion report/,/^Total /p' $(BUILD)/$(1)/logs/5_repair.log > $(BUILD)/$(1)/reports/5_repair_overflow.txt

$(BUILD)/$(1)/stamps/route.sha: $(BUILD)/$(1)/5_repair.odb FORCE
	$$(call stamp,$(1),route,$(BUILD)/$(1)/5_repair.odb $(FLOW_COMMON) flow/lib/route.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/stamps/route.sha
	$$(call run,$(1),6_route,$(OPENROAD_RUN) flow/lib/route.tcl)

$(BUILD)/$(1)/stamps/final.sha: $(BUILD)/$(1)/6_eco.odb FORCE
	$$(call stamp,$(1),final,$(BUILD)/$(1)/6_eco.odb $(FLOW_COMMON) flow/lib/final.tcl flow/$(1)/setup.tcl \
	  constraints/$(1)/func.sdc)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/final.sha
	$$(call run,$(1),6_final,$(OPENROAD_RUN) flow/lib/final.tcl)

$(BUILD)/$(1)/stamps/gds.sha: $(BUILD)/$(1)/6_final.odb $(3) FORCE
	$$(call stamp,$(1),gds,$(BUILD)/$(1)/6_final.odb scripts/write_shapes.py scripts/stream_gds.py scripts/check_gds.py $(3))

# Net wires are streamed from the database's own shapes, and the stream
# fails and removes the GDS when a wire, via or pin shape of the database
# is not in it.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/gds.sha
	$$(call run,$(1),6_shapes,$(OPENROAD) -exit -no_init -python scripts/write_shapes.py $(BUILD)/$(1)/6_final.odb \
	  $(BUILD)/$(1)/6_final.shapes)
	$$(call run,$(1),6_gds,$(PYTHON_EXE) scripts/stream_gds.py $(KLAYOUT_TECH) $(BUILD)/$(1)/6_final.def \
	  $(BUILD)/$(1)/6_final.gds $(4) --shapes $(BUILD)/$(1)/6_final.shapes --lef $(TECH_LEF) $(STD_LEFS) $(5) \
	  --gds $(STD_GDS) $(3) --allow-empty 'fake.*')

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) repair-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_cts.odb
grt-$(1): $(BUILD)/$(1)/5_grt.odb
repair-$(1): $(BUILD)/$(1)/5_repair.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
eco-$(1): $(BUILD)/$(1)/6_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
gds-$(1): $(BUILD)/$(1)/6_final.gds
endef

# GDS CHECK CASE
# The stream's check must fail on the partition's GDS with one M2 wire end
# cut back by 6 nm, the loss that the DEF reader's joined end segments
# caused.
GDS_CASES := $(BUILD)/checks/cases/gds

.PHONY: check-cases-gds
check-cases-gds: $(BUILD)/checker/6_final.gds
	@mkdir -p $(GDS_CASES)
	@$(PYTHON_EXE) tests/cases/gds_wire_end_trimmed.py $< $(GDS_CASES)/wire_end_trimmed.gds chk_partition
	@echo "[cases] wire_end_trimmed must fail"
	@if $(PYTHON_EXE) scripts/check_gds.py $(KLAYOUT_TECH) $(BUILD)/checker/6_final.shapes $(GDS_CASES)/wire_end_trimmed.gds \
	  chk_partition > $(GDS_CASES)/wire_end_trimmed.txt 2>&1; then \
	  tail -20 $(GDS_CASES)/wire_end_trimmed.txt; echo "[cases] wire_end_trimmed passed a bad case"; exit 1; fi
	@grep -h FAIL $(GDS_CASES)/wire_end_trimmed.txt

# HOLD IN EVERY MODE
# The tree stage repairs the functional mode. Each test mode, and for the
# top the mode with the checker off, then gets its own hold repair.
HOLD_MODES_checker := scan_shift scan_capture
HOLD_MODES_dungloe := func_chk_off scan_shift scan_capture

# The top reads the routed partition's abstract and its timing view at
# each corner: the slow one from the floorplan on, the fast one from the
# clock tree on, and the typical one for sign-off.
CHECKER_VIEWS := $(BUILD)/checker/checker.lef $(BUILD)/checker/checker_SS.lib
CHECKER_CORNER_VIEWS := $(BUILD)/checker/checker_FF.lib $(BUILD)/checker/checker_TT.lib

# ECO ROUNDS
# Each round reads the database of the round before, repairs it on its
# extracted parasitics and routes every signal net again, and the last
# round writes 6_eco.odb. In a round each test mode repairs its own hold in
# a session of its own, as in the hold stage, and the functional mode comes
# last. The partition takes two rounds in the functional mode alone: the
# first only swaps cells between threshold voltages and keeps every wire,
# the second mends slew and hold and routes only what it changed
# (flow/checker/eco.tcl).
ECO_ROUNDS_checker := 2
ECO_ROUNDS_dungloe := 2
ECO_MODES_checker :=
ECO_MODES_dungloe := $(HOLD_MODES_dungloe)

# $(call eco_name,BLOCK,ROUND) names a round's database, eco_stamp its stamp.
eco_name = 6_eco$(if $(filter $(ECO_ROUNDS_$(1)),$(2)),,_$(2))
eco_stamp = $(patsubst 6_%,%,$(call eco_name,$(1),$(2)))
eco_input = $(if $(filter 1,$(2)),6_route,$(call eco_name,$(1),$(shell expr $(2) - 1)))

define eco_round
$(BUILD)/$(1)/stamps/$(call eco_stamp,$(1),$(2)).sha: $(BUILD)/$(1)/$(call eco_input,$(1),$(2)).odb FORCE
	$$(call stamp,$(1),$(call eco_stamp,$(1),$(2)),$(BUILD)/$(1)/$(call eco_input,$(1),$(2)).odb $(FLOW_COMMON) \
	  flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl \
	  $(foreach mode,$(ECO_MODES_$(1)) func,constraints/$(1)/$(mode).sdc))

$(BUILD)/$(1)/$(call eco_name,$(1),$(2)).odb: $(BUILD)/$(1)/stamps/$(call eco_stamp,$(1),$(2)).sha
	@mkdir -p $(BUILD)/$(1)/logs
	@cp $(BUILD)/$(1)/$(call eco_input,$(1),$(2)).odb $(BUILD)/$(1)/$(call eco_name,$(1),$(2)).work.odb
	@for mode in $(ECO_MODES_$(1)) func; do \
	  echo "[$(1)] $(call eco_name,$(1),$(2)) $$$$mode"; start=$$$$(date +%s); \
	  BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(call eco_name,$(1),$(2)) MODE=$$$$mode \
	    $(OPENROAD_RUN) flow/lib/eco.tcl > $(BUILD)/$(1)/logs/$(call eco_name,$(1),$(2))_$$$$mode.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/$(call eco_name,$(1),$(2))_$$$$mode.log; \
	         echo "[$(1)] $(call eco_name,$(1),$(2)) $$$$mode failed"; exit 1; }; \
	  echo "[$(1)] $(call eco_name,$(1),$(2)) $$$$mode took $$$$(( $$$$(date +%s) - start )) s" \
	    | tee -a $(BUILD)/$(1)/logs/times.txt; \
	done
	@mv $(BUILD)/$(1)/$(call eco_name,$(1),$(2)).work.odb $(BUILD)/$(1)/$(call eco_name,$(1),$(2)).odb
endef

$(foreach block,checker dungloe,$(foreach round,$(shell seq $(ECO_ROUNDS_$(block))),\
  $(eval $(call eco_round,$(block),$(round)))))

$(eval $(call block_rules,checker,,,chk_partition,$(MACRO_LEFS)))
$(eval $(call block_rules,dungloe,$(CHECKER_VIEWS),$(BUILD)/checker/6_final.gds,dungloe,$(BUILD)/checker/checker.lef))

# PARTITION VIEWS
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output.
# VIEW_SOURCE=3_place gives early views from the placed partition, so that
# the top's floorplan can be checked before the partition is routed.
VIEW_SOURCE ?= 6_final
export VIEW_SOURCE

$(BUILD)/checker/stamps/views.sha: $(BUILD)/checker/$(VIEW_SOURCE).odb FORCE
	$(call stamp,checker,views,$(BUILD)/checker/$(VIEW_SOURCE).odb $(FLOW_COMMON) flow/lib/views.tcl \
	  flow/checker/setup.tcl constraints/checker/func.sdc)

$(CHECKER_VIEWS) $(BUILD)/checker/checker_SS.latency &: $(BUILD)/checker/stamps/views.sha
	$(call run,checker,views_SS,CORNER=SS $(OPENROAD_RUN) flow/lib/views.tcl)

$(BUILD)/checker/checker_%.lib $(BUILD)/checker/checker_%.latency: $(BUILD)/checker/stamps/views.sha
	$(call run,checker,views_$*,CORNER=$* $(OPENROAD_RUN) flow/lib/views.tcl)

$(BUILD)/dungloe/stamps/cts.sha: $(BUILD)/checker/checker_FF.lib $(BUILD)/checker/checker_SS.latency

.PHONY: views-checker
views-checker: $(CHECKER_VIEWS) $(CHECKER_CORNER_VIEWS)

# STATIC IR DROP
# Drop on each supply net of the placed database, at 1.25 times the estimated
# power, in build/BLOCK/reports/ir_NET.txt. The targets never rebuild the
# database. The top takes the partition's power from the partition's run.
.PHONY: ir-checker ir-dungloe
ir-checker ir-dungloe: ir-%:
	@test -f $(BUILD)/$*/3_place.odb || { echo "[$*] no placed database, run make place-$*"; exit 1; }
	$(call run,$*,ir,$(OPENROAD_RUN) flow/lib/ir.tcl)
	@grep -h -e "^Net" -e "Total power" -e "Worstcase IR drop" -e "Percentage drop" $(BUILD)/$*/reports/ir_*.txt

ir-dungloe: ir-checker

# CONGESTION MAP
# The GUI's routing heat map, drawn as build/BLOCK/reports/5_grt_congestion.png.
.PHONY: congestion-checker congestion-dungloe
congestion-checker congestion-dungloe: congestion-%: $(BUILD)/%/5_grt.odb
	$(call run,$*,congestion,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -threads $(THREADS) flow/lib/congestion.tcl)

# DIE SIZE
# The sum behind the die in flow/die.tcl, for the current netlists.
$(BUILD)/dungloe/reports/die_size.txt: $(BUILD)/checker/1_synth.v $(BUILD)/dungloe/1_synth.v flow/lib/die_size.tcl
	tclsh flow/lib/die_size.tcl $(BUILD) > $@
	@cat $@

.PHONY: die-size
die-size: $(BUILD)/dungloe/reports/die_size.txt

# FLOORPLAN TARGETS
.PHONY: check-floorplan
check-floorplan: $(BUILD)/checker/3_place.odb $(BUILD)/dungloe/1_synth.v
	BLOCK=checker BUILD_DIR=$(BUILD)/checker $(OPENROAD_RUN) scripts/check_floorplan.tcl

# CI
# The partition through global placement, with every check of the flow, and
# the floorplan targets.
.PHONY: ci-flow
ci-flow: place-checker synth-dungloe die-size check-floorplan

.PHONY: flow clean
flow: gds-checker gds-dungloe views-checker die-size

clean:
	rm -rf $(BUILD)/checker $(BUILD)/dungloe $(LIB_CACHE)
