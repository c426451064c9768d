# Release 1.1: a functional ECO on release 1.0's routed top
#
# The Makefile no longer includes this file: release 1.2 and later are built by
# the flow from their RTL, which holds release 1.1's change. It runs as part of
# the Makefile at commit 8d2a65e, where release 1.0's RTL, scripts and flow
# build the ECO's start database and the RTL and bench change of release 1.1
# is eco/release-1.1.patch, applied to a copy of the sources. The ECO
# synthesises that copy with the release's settings, copies the changed
# endpoints' cones into the start database, places and routes them locally,
# and gives the final stage's outputs in $(ECO).

ECO_PATCH := eco/release-1.1.patch
ECO_SRC := $(BUILD)/eco/src
ECO_THREADS := $(TOP_CLOSURE_THREADS)
# the logic cells' functions, which are the same in every flavour and corner
ECO_FUNCTIONS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_TT_nldm_*.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib.gz)
ECO_COPIED := rtl tb tests/cases design.json
ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/hnsf_top/config.mk \
  WORK_HOME=$(PROJECT_DIR)/$(ECO)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

# The copy is made afresh and replaces the last one only where it differs, so
# that its dates move only with its content. Its design.json names the copy of
# each file that the patch changes and the original of every other, so that the
# bank's sign-off run is of the same RTL files as the top's.
$(ECO_SRC)/design.json: $(ECO_PATCH) FORCE
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r --parents $(ECO_COPIED) $(ECO_SRC).new/
	patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch <$(ECO_PATCH)
	changed=$$(for file in $$(jq -r '.files[], .bench.files[], .model' design.json); do \
	  cmp -s $$file $(ECO_SRC).new/$$file || echo $$file; done | jq -R . | jq -s .) && \
	  jq --arg root '$(ECO_SRC)/' --argjson changed "$$changed" \
	    'def patched: if IN($$changed[]) then $$root + . else . end; .files |= map(patched) | .bench.files |= map(patched) | .model |= patched' \
	    $(ECO_SRC).new/design.json >$(ECO_SRC).new/design.json.rooted
	mv $(ECO_SRC).new/design.json.rooted $(ECO_SRC).new/design.json
	if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new >/dev/null; then rm -rf $(ECO_SRC).new; \
	  else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); fi

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

# synthesis of the patched RTL, with the top's own settings
ECO_RTL = $(addprefix $(ECO_SRC)/,$(filter-out rtl/bank/%,$(RTL_hnsf_top)))
ECO_SYNTH_RTL = $(ECO_RTL) $(BANK)/views/hnsf_bank_stub.v

$(ECO)/synth.sum: $(ECO_SRC)/design.json $(BANK_VIEWS) FORCE
	@$(call stamp,$(ECO_SYNTH_RTL) flow/common/asap7.mk flow/hnsf_top/config.mk flow/hnsf_top/func.sdc,$(DONT_USE) $(KIT_VARIABLES))

$(ECO)/1_synth.v: $(ECO)/synth.sum
	rm -rf $(ECO)/orfs
	$(ORFS_TOP) VERILOG_FILES='$(abspath $(ECO_SYNTH_RTL))' -j1 synth
	cp $(ECO)/orfs/results/asap7/hnsf_top/base/1_2_yosys.v $@
	cp $(ECO)/orfs/reports/asap7/hnsf_top/base/synth_stat.txt $(ECO)/synth_stat.txt

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# The start's and the new netlist's cones are compared as the flow names
# them, with the bank read as its abstract.
eco_dump = mkdir -p $(ECO) && LEVEL=hnsf_top BUILD_DIR=$(TOP) TOP=hnsf_top EXTRA_LEFS=$(BANK)/views/hnsf_bank.lef \
  $1 DUMP=$2 openroad -exit -no_init -no_splash -threads $(ECO_THREADS) -log $(ECO)/logs/$(notdir $2).log scripts/eco_dump.tcl

$(ECO)/eco.sum: $(TOP)/final.sum $(ECO)/synth.sum FORCE
	@$(call stamp,$(TOP)/final.sum $(ECO)/synth.sum $(CLOSURE_TCL) flow/hnsf_top/closure.tcl flow/common/eco_route.tcl \
	  flow/common/functional_eco.tcl scripts/eco_dump.tcl scripts/eco_cones.py)

$(ECO)/10_eco.odb: $(ECO)/eco.sum | $(TOP)/final.odb $(ECO)/1_synth.v
	mkdir -p $(ECO)/logs
	$(call eco_dump,NETLIST=$(TOP)/1_synth.v,$(ECO)/base_netlist.dump)
	$(call eco_dump,NETLIST=$(ECO)/1_synth.v,$(ECO)/new_netlist.dump)
	$(call eco_dump,DATABASE=$(TOP)/final.odb,$(ECO)/start_database.dump)
	python3 scripts/eco_cones.py --base $(ECO)/base_netlist.dump --new $(ECO)/new_netlist.dump \
	  --database $(ECO)/start_database.dump --liberty $(ECO_FUNCTIONS) --rewired-ports 'scan_out*' --patch $(ECO)/patch.tcl --report $(ECO)/cones.txt
	cp $(TOP)/kit.tcl $(ECO)/kit.tcl
	LEVEL=hnsf_top BUILD_DIR=$(TOP) ECO_DIR=$(ECO) openroad -exit -no_init -no_splash -threads $(ECO_THREADS) \
	  -log $(ECO)/logs/functional_eco.log flow/common/functional_eco.tcl

$(ECO)/final.sum: $(ECO)/eco.sum FORCE
	@$(call stamp,$< $(CLOSURE_TCL) flow/hnsf_top/closure.tcl flow/common/final.tcl)

$(ECO)/final.odb: $(ECO)/final.sum | $(ECO)/10_eco.odb
	LEVEL=hnsf_top BUILD_DIR=$(ECO) openroad -exit -no_init -no_splash -threads $(ECO_THREADS) \
	  -log $(ECO)/logs/final.log flow/common/final.tcl

$(ECO)/final.gds: $(ECO)/final.odb $(STREAM_GDS_hnsf_top)
	$(ORFS_TOP) print-GDS_FILES print-GDS_ALLOW_EMPTY | sed -nE "s/^([A-Z_]+): *(.*)$$/\1='\2'/p" >$(ECO)/stream.env
	source $(ECO)/stream.env && export GDS_ALLOW_EMPTY && \
	  klayout -zz -rd design_name=hnsf_top -rd in_def=$(ECO)/final.def -rd in_files="$$GDS_FILES $(STREAM_GDS_hnsf_top)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(ECO)/final.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/stream.log
	klayout -zz -rd def_file=$(ECO)/final.def -rd gds=$@ -rd tech=$(ECO)/final.lyt -r scripts/gds_vias.py

$(ECO)/added.png: $(ECO)/final.odb flow/common/eco_picture.tcl
	LEVEL=hnsf_top BUILD_DIR=$(ECO) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -log $(ECO)/logs/added_picture.log flow/common/eco_picture.tcl

$(ECO)/routed.png: $(ECO)/final.odb flow/common/routed_picture.tcl
	LEVEL=hnsf_top BUILD_DIR=$(ECO) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -log $(ECO)/logs/routed_picture.log flow/common/routed_picture.tcl

.PHONY: eco eco-final eco-gds eco-picture
eco: $(ECO)/10_eco.odb
eco-picture: $(ECO)/added.png
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
