SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

PROJECT_DIR := $(CURDIR)
BUILD := build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_DIR FLOW_HOME

# tools
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
KIT_VARIABLES := PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES BC_NLDM_LIB_FILES \
  TC_NLDM_LIB_FILES ADDITIONAL_LIBS TAP_CELL_NAME TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
  MIN_BUF_CELL_AND_PORTS HOLD_BUF_CELL FILL_CELLS MAKE_TRACKS VT_LIST PLACE_SITE DONT_USE_CELLS
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk \
  WORK_HOME=$(PROJECT_DIR)/$(BUILD)/$*/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
  VERILOG_FILES='$(abspath $(SYNTH_RTL_$*))'

# A stage reruns when the hash of its inputs changes. Each stamp holds the hash of
# its own scripts and of the stamp before it, and is rewritten only when that
# hash moves, so dates alone never start a stage. Only the files' contents
# count, in their order, not their paths.
# Each stamp writes a file of its own name first, so that two makes that
# check one stamp at once do not remove each other's (30 of 60 makes failed
# in pairs with a shared name).
stamp = mkdir -p $(@D) && new=$$(mktemp $@.XXXXXX) && { sha256sum $1 | cut -c1-64; echo '$2'; } | sha256sum >$$new && \
  if cmp -s $$new $@; then rm $$new; else chmod 644 $$new && mv $$new $@; fi

# The top's stages from the clock tree on run once the bank is routed, with
# nothing beside them, at a thread count of their own. A stage repeats
# exactly only at the same count.
TOP_CLOSURE_THREADS := 12
CLOSURE_STAGES := cts check_stage global_route detail_route extract eco path_eco final
stage_threads = $(if $(and $(filter hnsf_top,$*),$(filter $1,$(CLOSURE_STAGES))),$(TOP_CLOSURE_THREADS),$(THREADS))
stage = mkdir -p $(BUILD)/$*/logs && LEVEL=$* BUILD_DIR=$(BUILD)/$* \
  openroad -exit -no_init -no_splash -threads $(call stage_threads,$1) -log $(BUILD)/$*/logs/$1.log flow/common/$1.tcl

COMMON_TCL := flow/common/setup.tcl
LEVELS := hnsf_bank hnsf_top
at = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$1)

# synthesis (ORFS)
$(call at,synth.sum): $(BUILD)/%/synth.sum: FORCE
	@$(call stamp,$(SYNTH_RTL_$*) flow/common/asap7.mk flow/$*/config.mk flow/$*/func.sdc,$(DONT_USE) $(KIT_VARIABLES))

# ORFS makes 1_2_yosys.v and 1_2_yosys.sdc in one rule with two targets, which a
# parallel make runs twice at once (both write the same mem.json). Its synthesis
# therefore always runs as a serial make, whatever -j the project's make has.
$(call at,1_synth.v): $(BUILD)/%/1_synth.v: $(BUILD)/%/synth.sum
	rm -rf $(BUILD)/$*/orfs
	$(ORFS) -j1 synth
	cp $(BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp $(BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt
	awk '/design hierarchy/ {tree = 1} tree && $$NF == "$*" {print "$* cells after synthesis:", $$1; exit}' \
	  $(BUILD)/$*/synth_stat.txt | tee $(BUILD)/$*/synth_cells.txt
	$(ORFS) $(addprefix print-,$(KIT_VARIABLES)) | \
	  sed -nE 's/^([A-Z_]+): *(.*)$$/set kit(\1) {\2}/p' >$(BUILD)/$*/kit.tcl

# own stages, each on the database of the one before
$(call at,floorplan.sum): $(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.sum FORCE
	@$(call stamp,$< $(FLOORPLAN_INPUTS_$*) $(COMMON_TCL) flow/common/floorplan.tcl flow/$*/settings.tcl flow/$*/floorplan.tcl flow/$*/func.sdc)

$(call at,2_floorplan.odb): $(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.sum | $(BUILD)/%/1_synth.v
	$(call stage,floorplan)

$(call at,pdn.sum): $(BUILD)/%/pdn.sum: $(BUILD)/%/floorplan.sum FORCE
	@$(call stamp,$< $(COMMON_TCL) flow/common/pdn.tcl flow/$*/pdn.tcl $(wildcard flow/$*/bumps.csv))

$(call at,3_pdn.odb): $(BUILD)/%/3_pdn.odb: $(BUILD)/%/pdn.sum | $(BUILD)/%/2_floorplan.odb
	$(call stage,pdn)

$(call at,scan.sum): $(BUILD)/%/scan.sum: $(BUILD)/%/pdn.sum FORCE
	@$(call stamp,$< $(COMMON_TCL) flow/common/scan.tcl)

$(call at,4_scan.odb): $(BUILD)/%/4_scan.odb: $(BUILD)/%/scan.sum | $(BUILD)/%/3_pdn.odb
	$(call stage,scan)

$(call at,place.sum): $(BUILD)/%/place.sum: $(BUILD)/%/scan.sum FORCE
	@$(call stamp,$< $(COMMON_TCL) flow/common/global_place.tcl flow/common/stitch.tcl)

$(call at,5_global_place.odb): $(BUILD)/%/5_global_place.odb: $(BUILD)/%/place.sum | $(BUILD)/%/4_scan.odb
	$(call stage,global_place)

$(call at,detail.sum): $(BUILD)/%/detail.sum: $(BUILD)/%/place.sum FORCE
	@$(call stamp,$< $(COMMON_TCL) flow/common/detail_place.tcl)

$(call at,6_detail_place.odb): $(BUILD)/%/6_detail_place.odb: $(BUILD)/%/detail.sum | $(BUILD)/%/5_global_place.odb
	$(call stage,detail_place)

$(call at,report.sum): $(BUILD)/%/report.sum: $(BUILD)/%/detail.sum FORCE
	@$(call stamp,$< $(COMMON_TCL) flow/common/report.tcl)

$(call at,timing.rpt): $(BUILD)/%/timing.rpt: $(BUILD)/%/report.sum | $(BUILD)/%/6_detail_place.odb
	$(call stage,report)

# Clock tree to the final database, at both corners, each stage on the
# database of the one before. The final stage also writes the DEF, netlist,
# SDC and parasitics that the GDS and the hand-off views are made from.
CLOSURE_TCL := $(COMMON_TCL) flow/common/corners.tcl

$(call at,cts.sum): $(BUILD)/%/cts.sum: $(BUILD)/%/detail.sum FORCE
	@$(call stamp,$< $(CLOSURE_INPUTS_$*) $(CLOSURE_TCL) flow/$*/closure.tcl flow/common/cts.tcl flow/common/check_stage.tcl)

$(call at,7_cts.odb): $(BUILD)/%/7_cts.odb: $(BUILD)/%/cts.sum | $(BUILD)/%/6_detail_place.odb
	$(call stage,cts)
	export STAGE=7_cts && $(call stage,check_stage)

$(call at,global_route.sum): $(BUILD)/%/global_route.sum: $(BUILD)/%/cts.sum FORCE
	@$(call stamp,$< $(CLOSURE_TCL) flow/$*/closure.tcl flow/common/global_route.tcl flow/common/check_stage.tcl)

$(call at,8_global_route.odb): $(BUILD)/%/8_global_route.odb: $(BUILD)/%/global_route.sum | $(BUILD)/%/7_cts.odb
	$(call stage,global_route)
	export STAGE=8_global_route && $(call stage,check_stage)

$(call at,route.sum): $(BUILD)/%/route.sum: $(BUILD)/%/global_route.sum FORCE
	@$(call stamp,$< $(CLOSURE_TCL) flow/$*/closure.tcl flow/common/detail_route.tcl)

$(call at,9_route.odb): $(BUILD)/%/9_route.odb: $(BUILD)/%/route.sum | $(BUILD)/%/8_global_route.odb
	$(call stage,detail_route)

$(call at,eco.sum): $(BUILD)/%/eco.sum: $(BUILD)/%/route.sum FORCE
	@$(call stamp,$< $(CLOSURE_TCL) flow/$*/closure.tcl flow/common/extract.tcl flow/common/eco.tcl flow/common/eco_route.tcl)

# A level without a repair round passes on a copy of its routed database,
# which keeps that database's date, so the copy is touched. A session whose
# detailed route stopped ends with status 3 and leaves its state in
# eco_resume.tcl (flow/common/eco_route.tcl); the stage is then started again,
# four times at most, each stopped session's log kept as eco_stopped_N.log.
$(call at,10_eco.odb): $(BUILD)/%/10_eco.odb: $(BUILD)/%/eco.sum | $(BUILD)/%/9_route.odb
	$(call stage,extract)
	rm -f $(BUILD)/$*/eco_resume.tcl $(BUILD)/$*/route_resume.odb $(BUILD)/$*/logs/eco_stopped_*.log
	status=0; $(call stage,eco) || status=$$?; try=0; \
	while [ $$status -eq 3 ] && [ -f $(BUILD)/$*/eco_resume.tcl ] && [ $$try -lt 4 ]; do \
	  try=$$((try + 1)); cp $(BUILD)/$*/logs/eco.log $(BUILD)/$*/logs/eco_stopped_$$try.log; \
	  status=0; $(call stage,eco) || status=$$?; \
	done; exit $$status
	touch $@

# Repeater paths that a level draws by hand (flow/LEVEL/path_eco.tcl) on the
# ECO stage's database; a level without them passes on a copy, touched.
$(call at,path_eco.sum): $(BUILD)/%/path_eco.sum: $(BUILD)/%/eco.sum FORCE
	@$(call stamp,$< $(CLOSURE_TCL) flow/$*/closure.tcl flow/common/eco_route.tcl flow/common/path_eco.tcl $(wildcard flow/$*/path_eco.tcl))

$(call at,11_path_eco.odb): $(BUILD)/%/11_path_eco.odb: $(BUILD)/%/path_eco.sum | $(BUILD)/%/10_eco.odb
	$(call stage,path_eco)
	touch $@

$(call at,final.sum): $(BUILD)/%/final.sum: $(BUILD)/%/path_eco.sum FORCE
	@$(call stamp,$< $(CLOSURE_TCL) flow/$*/closure.tcl flow/common/final.tcl)

$(call at,final.odb): $(BUILD)/%/final.odb: $(BUILD)/%/final.sum | $(BUILD)/%/11_path_eco.odb
	$(call stage,final)

# GDS: the DEF with the kit's cell layouts merged in
$(call at,final.gds): $(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	$(ORFS) print-GDS_FILES print-GDS_ALLOW_EMPTY | sed -nE "s/^([A-Z_]+): *(.*)$$/\1='\2'/p" >$(BUILD)/$*/stream.env
	source $(BUILD)/$*/stream.env && export GDS_ALLOW_EMPTY && \
	  klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def -rd in_files="$$GDS_FILES $(STREAM_GDS_$*)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/$*/final.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$*/logs/stream.log
	klayout -zz -rd def_file=$(BUILD)/$*/final.def -rd gds=$@ -rd tech=$(BUILD)/$*/final.lyt -r scripts/gds_vias.py

# own checks, run on a placed database
CHECK = openroad -exit -no_init -no_splash
picture = mkdir -p $(@D) && LEVEL=$* BUILD_DIR=$(BUILD)/$* PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
  openroad -gui -no_init -no_splash -log $(BUILD)/$*/logs/picture.log flow/common/picture.tcl

$(call at,picture.sum): $(BUILD)/%/picture.sum: $(BUILD)/%/detail.sum FORCE
	@$(call stamp,$< flow/common/picture.tcl)

$(call at,placed.png): $(BUILD)/%/placed.png: $(BUILD)/%/picture.sum | $(BUILD)/%/6_detail_place.odb
	$(picture)

$(call at,routed_picture.sum): $(BUILD)/%/routed_picture.sum: $(BUILD)/%/final.sum FORCE
	@$(call stamp,$< flow/common/routed_picture.tcl)

$(call at,routed.png): $(BUILD)/%/routed.png: $(BUILD)/%/routed_picture.sum | $(BUILD)/%/final.odb
	mkdir -p $(@D) && LEVEL=$* BUILD_DIR=$(BUILD)/$* PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -log $(BUILD)/$*/logs/routed_picture.log flow/common/routed_picture.tcl

# IR-drop maps from a level's full sign-off run, at the kit's 0.7 V
IR_MAP_NETS_hnsf_bank := VDD VSS
IR_MAP_NETS_hnsf_top := VDD VDD_SW VSS
IR_MAP_RUN_hnsf_bank := bank-full
IR_MAP_RUN_hnsf_top := top-full
.PHONY: ir-maps-bank ir-maps-top
ir-maps-bank: ir-maps-hnsf_bank
ir-maps-top: ir-maps-hnsf_top
ir-maps-%:
	for net in $(IR_MAP_NETS_$*); do \
	  nominal=$$([ $$net = VSS ] && echo 0 || echo 0.7); \
	  python3 scripts/ir_map.py $(BUILD)/signoff/$(IR_MAP_RUN_$*)/ir/$$net.voltage.csv --nominal $$nominal --vdd 0.7 \
	    --out runs/$*_ir_$$net.png || exit 1; \
	done

.PHONY: cells test-checks
cells:
	@cat $(wildcard $(call at,synth_cells.txt))

# each check must fail on its bad case
test-checks:
	! LAYOUT=tests/cases/slvt_heavy.def $(CHECK) scripts/slvt_share.tcl
	! LAYOUT=tests/cases/utilization_overfull.def UTILIZATION_MIN=52 UTILIZATION_MAX=54 $(CHECK) scripts/utilization.tcl
	! LAYOUT=tests/cases/utilization_sparse.def UTILIZATION_MIN=52 UTILIZATION_MAX=54 $(CHECK) scripts/utilization.tcl
	! LAYOUT=tests/cases/floorplan_west_pins.def LEVEL=hnsf_bank $(CHECK) scripts/check_floorplan.tcl
	! LAYOUT=tests/cases/pin_on_strap.def $(CHECK) scripts/check_pin_clearance.tcl
	! LAYOUT=tests/cases/rail_without_vias.def $(CHECK) scripts/check_rail_vias.tcl
	mkdir -p $(BUILD)/checks
	! LAYOUT=tests/cases/reserved_tracks_short.def LEVEL=hnsf_bank $(CHECK) scripts/check_floorplan.tcl >$(BUILD)/checks/reserved_tracks.log
	grep -q '^FAIL *reserved_tracks .*a third is' $(BUILD)/checks/reserved_tracks.log
	klayout -zz -rd design_name=gds_vias_lost -rd in_def=tests/cases/gds_vias_lost.def -rd in_files= -rd seal_file= \
	  -rd layer_map= -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd out_file=$(BUILD)/checks/gds_vias_lost.gds \
	  -r $(FLOW_HOME)/util/def2stream.py
	! klayout -zz -rd def_file=tests/cases/gds_vias_lost.def -rd gds=$(BUILD)/checks/gds_vias_lost.gds \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -r scripts/gds_vias.py
	! python3 scripts/bump_map.py --check --settings tests/cases/bump_sparse_mesh.tcl
	! python3 scripts/ir_map.py tests/cases/ir_voltage_unparsed.csv --nominal 0.7 --vdd 0.7 --out $(BUILD)/checks/ir_unparsed.png
	! python3 scripts/flat_verdict.py tests/cases/flat_timing_hold_miss.rpt
	! python3 scripts/flat_verdict.py tests/cases/flat_timing_unread.rpt
	python3 scripts/bump_map.py --check

# hnsf_bank
RTL_hnsf_bank = $(shell jq -r '.files[]' designs/hnsf_bank.json)
SYNTH_RTL_hnsf_bank = $(RTL_hnsf_bank)
BANK := $(BUILD)/hnsf_bank

.PHONY: bank bank-synth bank-floorplan bank-pdn bank-place bank-detail bank-picture bank-check bank-early bank-views
bank: $(BANK)/timing.rpt
bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-place: $(BANK)/5_global_place.odb
bank-detail: $(BANK)/6_detail_place.odb
bank-picture: $(BANK)/placed.png

.PHONY: bank-cts bank-global-route bank-route bank-eco bank-final bank-gds bank-routed-picture bank-handoff bank-signoff
bank-cts: $(BANK)/7_cts.odb
bank-global-route: $(BANK)/8_global_route.odb
bank-route: $(BANK)/9_route.odb
bank-eco: $(BANK)/10_eco.odb
bank-final: $(BANK)/final.odb
bank-gds: $(BANK)/final.gds
bank-routed-picture: $(BANK)/routed.png
BANK_VIEWS := $(BANK)/views/hnsf_bank.lef $(BANK)/views/hnsf_bank_stub.v \
  $(foreach corner,slow typical fast,$(BANK)/views/hnsf_bank_$(corner).lib)
bank-views: $(BANK_VIEWS)

bank-check: $(BANK)/5_global_place.odb
	LAYOUT=$< LEVEL=hnsf_bank $(CHECK) scripts/check_floorplan.tcl
	LAYOUT=$< $(CHECK) scripts/check_pin_clearance.tcl
	LAYOUT=$< $(CHECK) scripts/check_rail_vias.tcl
	LAYOUT=$< $(CHECK) scripts/slvt_share.tcl

bank-early: $(BANK)/5_global_place.odb
	signoff run signoff/hnsf_bank.toml --early $<

# abstract and timing models for the top, one corner a session
bank_view = mkdir -p $(BANK)/views && LEVEL=hnsf_bank BUILD_DIR=$(BANK) VIEW=$1 VIEW_SOURCE=6_detail_place VIEW_DIR=$(BANK)/views \
  $(OPENROAD) -log $(BANK)/logs/view_$1.log flow/hnsf_bank/abstract.tcl

$(BANK)/views.sum: $(BANK)/detail.sum FORCE
	@$(call stamp,$< $(COMMON_TCL) flow/hnsf_bank/abstract.tcl flow/hnsf_bank/func.sdc)

# The top reads the bank as a port list. The bank's own RTL would bring its
# generate indices along as parameters of the black box.
$(BANK)/views/hnsf_bank_stub.v: $(BANK)/synth.sum | $(BANK)/1_synth.v
	mkdir -p $(@D)
	awk '/^module hnsf_bank\(/ {top = 1; header = 1} \
	  header {print; if (/\);/) header = 0; next} \
	  top && /^ *(input|output)/ {print} top && /^endmodule/ {print; exit}' \
	  $(BANK)/1_synth.v | sed '1s/^/(* blackbox *)\n/' >$@

$(BANK)/views/hnsf_bank.lef: $(BANK)/views.sum | $(BANK)/6_detail_place.odb
	$(call bank_view,lef)

$(foreach corner,slow typical fast,$(BANK)/views/hnsf_bank_$(corner).lib): $(BANK)/views/hnsf_bank_%.lib: $(BANK)/views.sum | $(BANK)/6_detail_place.odb
	$(call bank_view,$*)

# Hand-off views of the routed bank, one corner a session. The top still
# reads the placed views above: routed ones would route the bank inside every
# CI run, because the top's early sign-off waits for its synthesis.
HANDOFF := $(BANK)/handoff
handoff_view = mkdir -p $(HANDOFF) && LEVEL=hnsf_bank BUILD_DIR=$(BANK) VIEW=$1 VIEW_SOURCE=final VIEW_DIR=$(HANDOFF) \
  $(OPENROAD) -log $(BANK)/logs/handoff_$1.log flow/hnsf_bank/abstract.tcl
HANDOFF_VIEWS := $(HANDOFF)/hnsf_bank.lef $(foreach corner,slow typical fast,$(HANDOFF)/hnsf_bank_$(corner).lib)

$(BANK)/handoff.sum: $(BANK)/final.sum FORCE
	@$(call stamp,$< $(COMMON_TCL) flow/hnsf_bank/abstract.tcl flow/hnsf_bank/func.sdc)

$(HANDOFF)/hnsf_bank.lef: $(BANK)/handoff.sum | $(BANK)/final.odb
	$(call handoff_view,lef)

$(foreach corner,slow typical fast,$(HANDOFF)/hnsf_bank_$(corner).lib): $(HANDOFF)/hnsf_bank_%.lib: $(BANK)/handoff.sum | $(BANK)/final.odb
	$(call handoff_view,$*)

$(HANDOFF)/hnsf_bank.gds: $(BANK)/final.gds
	mkdir -p $(@D)
	cp $< $@

bank-handoff: $(HANDOFF_VIEWS) $(HANDOFF)/hnsf_bank.gds

# the whole sign-off of the routed bank
bank-signoff: $(BANK)/final.gds
	signoff run signoff/hnsf_bank.toml -j 4 --record --out $(BUILD)/signoff/bank-full

# hnsf_top
RTL_hnsf_top = $(shell jq -r '.files[]' design.json)
SYNTH_RTL_hnsf_top = $(filter-out rtl/bank/%,$(RTL_hnsf_top)) $(BANK)/views/hnsf_bank_stub.v
FLOORPLAN_INPUTS_hnsf_top = $(BANK_VIEWS)
TOP := $(BUILD)/hnsf_top

# the bank's views come before the top's stages that read them
$(TOP)/synth.sum: $(BANK_VIEWS)
$(TOP)/floorplan.sum: $(BANK_VIEWS)

.PHONY: top top-synth top-floorplan top-pdn top-place top-detail top-picture top-check top-early
top: $(TOP)/timing.rpt
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/5_global_place.odb
top-detail: $(TOP)/6_detail_place.odb
top-picture: $(TOP)/placed.png

top-check: $(TOP)/5_global_place.odb
	LAYOUT=$< LEVEL=hnsf_top $(CHECK) scripts/check_floorplan.tcl
	LAYOUT=$< $(CHECK) scripts/check_pin_clearance.tcl
	LAYOUT=$< $(CHECK) scripts/check_rail_vias.tcl
	LAYOUT=$< $(CHECK) scripts/slvt_share.tcl

top-early: $(TOP)/1_synth.v
	signoff run signoff/hnsf_top.toml --early $< -D bank_views=$(BANK)/views

# Clock tree to GDS on the routed bank's hand-off views. Placement keeps the
# placed views, which CI builds. BANK_VIEW_DIR=$(BANK)/views closes the top on
# the placed bank instead, whose Liberty has no clock tree in it.
BANK_VIEW_DIR ?= $(HANDOFF)
export BANK_VIEW_DIR
CLOSURE_INPUTS_hnsf_top = $(foreach corner,slow fast,$(BANK_VIEW_DIR)/hnsf_bank_$(corner).lib)
STREAM_GDS_hnsf_top = $(BANK_VIEW_DIR)/hnsf_bank.gds
$(TOP)/cts.sum: $(CLOSURE_INPUTS_hnsf_top)
$(TOP)/final.gds: $(STREAM_GDS_hnsf_top)

.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-routed-picture top-signoff
top-cts: $(TOP)/7_cts.odb
top-global-route: $(TOP)/8_global_route.odb
top-route: $(TOP)/9_route.odb
top-eco: $(TOP)/10_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-routed-picture: $(TOP)/routed.png

# the whole sign-off of the routed top, on the same bank views, which
# sign-off reads at every corner
top-signoff: $(TOP)/final.gds $(BANK_VIEW_DIR)/hnsf_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEW_DIR)/hnsf_bank_$(corner).lib)
	signoff run signoff/hnsf_top.toml -j 6 --record --out $(BUILD)/signoff/top-full -D bank_views=$(BANK_VIEW_DIR)

# Every view that chip integration takes, for both levels, from the final
# databases: GDS, LEF, netlist, SPEF at each corner and SDC for each mode; the
# bank's Liberty at each corner; the top's UPF and bump map. The IR maps of
# both levels are drawn from the sign-off runs (make ir-maps-bank ir-maps-top).
RELEASE := $(BUILD)/release
MODES := func shift
SPEF_CORNERS := slow typical fast
FINAL_hnsf_bank = $(BANK)
FINAL_hnsf_top = $(TOP)
handoff_sdc = LEVEL=$1 BUILD_DIR=$(FINAL_$1) VIEW=$2 HANDOFF_DIR=$(RELEASE)/$1 \
  $(OPENROAD) -log $(BUILD)/$1/logs/release_$2.log flow/common/handoff.tcl

define release_sdc
$(RELEASE)/$1/$1_$2.sdc: $(FINAL_$1)/final.odb flow/common/handoff.tcl flow/$1/$2.sdc
	$$(call handoff_sdc,$1,$2)
endef

define release_level
$(RELEASE)/$1/$1.gds: $(FINAL_$1)/final.gds
	mkdir -p $$(@D) && cp $$< $$@
$(RELEASE)/$1/$1.v: $(FINAL_$1)/final.odb
	mkdir -p $$(@D) && cp $(FINAL_$1)/final.v $$@
$(foreach corner,$(SPEF_CORNERS),$(RELEASE)/$1/$1_$(corner).spef): $(RELEASE)/$1/$1_%.spef: $(FINAL_$1)/final.odb
	mkdir -p $$(@D) && cp $(FINAL_$1)/final_$$*.spef $$@
$(foreach mode,$(MODES),$(eval $(call release_sdc,$1,$(mode))))
RELEASE_FILES += $(RELEASE)/$1/$1.gds $(RELEASE)/$1/$1.v \
  $(foreach corner,$(SPEF_CORNERS),$(RELEASE)/$1/$1_$(corner).spef) $(foreach mode,$(MODES),$(RELEASE)/$1/$1_$(mode).sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call release_level,$(level))))

# the bank's abstract and Liberty are its routed hand-off views, which the top closes on
$(RELEASE)/hnsf_bank/%: $(HANDOFF)/%
	mkdir -p $(@D) && cp $< $@
$(RELEASE)/hnsf_top/hnsf_top.lef: $(TOP)/final.odb flow/common/handoff.tcl
	$(call handoff_sdc,hnsf_top,lef)
$(RELEASE)/hnsf_top/%: flow/hnsf_top/%
	mkdir -p $(@D) && cp $< $@
RELEASE_FILES += $(RELEASE)/hnsf_bank/hnsf_bank.lef $(foreach corner,slow typical fast,$(RELEASE)/hnsf_bank/hnsf_bank_$(corner).lib) \
  $(RELEASE)/hnsf_top/hnsf_top.lef $(RELEASE)/hnsf_top/hnsf_top.upf $(RELEASE)/hnsf_top/bumps.csv

.PHONY: handoff
handoff: $(RELEASE_FILES)
	cd $(RELEASE) && find . -type f ! -name MANIFEST | sort | xargs sha256sum >MANIFEST
	@echo "hand-off views in $(RELEASE):" && cat $(RELEASE)/MANIFEST

# continuous integration: the bank through global placement and its checks
.PHONY: flow-ci
flow-ci: test-checks bank-check bank-early

include mk/verify.mk
include mk/netsim.mk
include mk/signoff.mk
