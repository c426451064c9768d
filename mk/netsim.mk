# netlist simulations and the clamp check

NETSIM := $(BUILD)/netsim
NETSIM_THREADS := 2
NETSIM_TIMEOUT ?= 1200
export NETSIM_TIMEOUT
NETSIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETSIM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
NETSIM_PACKAGES := rtl/common/hnsf_pkg.sv tb/models/hnsf_sram_fault_pkg.sv
NETSIM_KIT = $(wildcard $(NETSIM_CELLS)/asap7sc7p5t_*.v) $(NETSIM_CELLS)/empty.v
NETSIM_MODEL_OPTIONS := --cells $(NETSIM_CELLS) --models $(NETSIM_MODELS)

# the routed database once it exists, else the placed one; the top falls back
# to its synthesis netlist, with the bank a black box, until it is placed
NETSIM_BANK_DB ?= $(firstword $(wildcard $(BUILD)/hnsf_bank/final.odb) $(BUILD)/hnsf_bank/6_detail_place.odb)
NETSIM_TOP_DB ?= $(firstword $(wildcard $(BUILD)/hnsf_top/final.odb $(BUILD)/hnsf_top/6_detail_place.odb))
NETSIM_TOP_NETLIST ?= $(if $(NETSIM_TOP_DB),$(NETSIM)/hnsf_top/netlist.v,$(BUILD)/hnsf_top/1_synth.v)
NETSIM_BANK_NETLIST := $(NETSIM)/hnsf_bank/netlist.v
NETSIM_BANK_PORTS := $(BANK)/views/hnsf_bank_stub.v

write_netlist = mkdir -p $(@D) && DATABASE=$< NETLIST=$@ openroad -exit -no_init -no_splash \
  -threads $(NETSIM_THREADS) -log $(@D)/write_netlist.log scripts/sim/write_netlist.tcl

$(NETSIM_BANK_NETLIST): $(NETSIM_BANK_DB) scripts/sim/write_netlist.tcl
	$(write_netlist)

$(NETSIM)/hnsf_top/netlist.v: $(NETSIM_TOP_DB) scripts/sim/write_netlist.tcl
	$(write_netlist)

# The kit's models name only the RVT cells. The LVT and SLVT cells of the same
# name have the same function, so the simulation netlists use the RVT models.
to_rvt = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

$(NETSIM)/hnsf_bank/netlist_sim.v: $(NETSIM_BANK_NETLIST)
	$(to_rvt) $< >$@

$(NETSIM)/hnsf_top/netlist_sim.v: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST)
	mkdir -p $(@D)
	cat $^ | $(to_rvt) >$@

# Icarus cannot read a variable index into an unpacked array inside a loop
# (hnsf_bank_way_group, hnsf_dispatch), so the RTL runs read the RTL as Yosys
# elaborates it, with its processes and hierarchy kept and nothing mapped.
netsim_elaborate = mkdir -p $(@D) && yosys -q -l $(@D)/elaborate.log -p \
  'read_liberty -lib $(NETSIM_LIBERTY)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(NETSIM_LIBERTY)/fakeram_256x64.lib $(NETSIM_LIBERTY)/fakeram7_64x256.lib; \
  read_slang --keep-hierarchy $2 --top $1; hierarchy -top $1; proc; opt_clean; write_verilog -noattr $@'

$(NETSIM)/hnsf_bank/rtl.v: $(RTL_hnsf_bank)
	$(call netsim_elaborate,hnsf_bank,$^)

$(NETSIM)/hnsf_top/rtl.v: $(RTL_hnsf_top)
	$(call netsim_elaborate,hnsf_top,$^)

# testbench module, testbench file, design files, defines
netsim_compile = mkdir -p $(@D) && iverilog -g2012 $4 -o $@ -s $1 $(NETSIM_PACKAGES) $2 $(NETSIM_MODELS) \
  $(NETSIM_KIT) $3 >$@.log 2>&1 || { grep -v 'sorry: ifnone' $@.log; exit 1; }

$(NETSIM)/hnsf_bank/rtl.vvp: scripts/sim/bank_tb.sv $(NETSIM)/hnsf_bank/rtl.v $(NETSIM_MODELS)
	$(call netsim_compile,netsim_bank_tb,$<,$(word 2,$^))

$(NETSIM)/hnsf_bank/netlist.vvp: scripts/sim/bank_tb.sv $(NETSIM)/hnsf_bank/netlist_sim.v $(NETSIM_MODELS)
	$(call netsim_compile,netsim_bank_tb,$<,$(word 2,$^),-DNETLIST)

$(NETSIM)/hnsf_top/rtl.vvp: scripts/sim/top_tb.sv $(NETSIM)/hnsf_top/rtl.v $(NETSIM_MODELS)
	$(call netsim_compile,netsim_top_tb,$<,$(word 2,$^))

$(NETSIM)/hnsf_top/netlist.vvp: scripts/sim/top_tb.sv $(NETSIM)/hnsf_top/netlist_sim.v $(NETSIM_MODELS)
	$(call netsim_compile,netsim_top_tb,$<,$(word 2,$^),-DNETLIST)

# top module, chain count, netlists, plusargs file
netsim_chains = python3 scripts/sim/scan_chains.py $3 --top $1 --chains $2 $(NETSIM_MODEL_OPTIONS) --plusargs $4

.PHONY: netsim netsim-bank netsim-top netsim-selftest
.PHONY: netsim-scan-bank netsim-reset-bank netsim-bist-bank
.PHONY: netsim-clamp netsim-scan-top netsim-reset-top netsim-bist-top netsim-power
.PHONY: netsim-bist-top-clean netsim-bist-top-bank netsim-bist-top-linebuf netsim-bist-top-each

netsim: netsim-bank netsim-top
netsim-bank: netsim-scan-bank netsim-reset-bank netsim-bist-bank
netsim-top: netsim-clamp netsim-scan-top netsim-reset-top netsim-bist-top netsim-power

# scan shift through every chain at 10 ns
netsim-scan-bank: $(NETSIM)/hnsf_bank/netlist.vvp
	$(call netsim_chains,hnsf_bank,4,$(NETSIM_BANK_NETLIST),$(NETSIM)/hnsf_bank/chains.args) || \
	  { echo "FAIL $@: chain trace"; exit 1; }
	scripts/sim/run.sh $@ $(NETSIM)/hnsf_bank/scan.log $< +test=scan $$(cat $(NETSIM)/hnsf_bank/chains.args)

netsim-scan-top: $(NETSIM)/hnsf_top/netlist.vvp
	$(call netsim_chains,hnsf_top,21,$(NETSIM_TOP_NETLIST) $(NETSIM_BANK_NETLIST),$(NETSIM)/hnsf_top/chains.args) || \
	  { echo "FAIL $@: chain trace"; exit 1; }
	scripts/sim/run.sh $@ $(NETSIM)/hnsf_top/scan.log $< +test=scan $$(cat $(NETSIM)/hnsf_top/chains.args)

# four-state reset, on the RTL and on the netlist
netsim-reset-bank: $(NETSIM)/hnsf_bank/rtl.vvp $(NETSIM)/hnsf_bank/netlist.vvp
	scripts/sim/run.sh $@-rtl $(NETSIM)/hnsf_bank/rtl_reset.log $< +test=reset +form=rtl
	scripts/sim/run.sh $@-netlist $(NETSIM)/hnsf_bank/reset.log $(word 2,$^) +test=reset

netsim-reset-top: $(NETSIM)/hnsf_top/rtl.vvp $(NETSIM)/hnsf_top/netlist.vvp
	scripts/sim/run.sh $@-rtl $(NETSIM)/hnsf_top/rtl_reset.log $< +test=reset +form=rtl
	scripts/sim/run.sh $@-netlist $(NETSIM)/hnsf_top/reset.log $(word 2,$^) +test=reset

# every bank output reaches only clamp cells
netsim-clamp: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_PORTS)
	python3 scripts/sim/clamp_check.py $^ $(NETSIM_MODEL_OPTIONS) && echo "PASS $@" || { echo "FAIL $@"; exit 1; }

# memory BIST: the bank by its own ports, the top through the ring
netsim-bist-bank: $(NETSIM)/hnsf_bank/netlist.vvp
	scripts/sim/run.sh $@ $(NETSIM)/hnsf_bank/bist.log $< +test=bist

netsim-bist-top: netsim-bist-top-clean netsim-bist-top-bank netsim-bist-top-linebuf netsim-bist-top-each

netsim-bist-top-clean: $(NETSIM)/hnsf_top/netlist.vvp
	scripts/sim/run.sh $@ $(NETSIM)/hnsf_top/bist_clean.log $< +test=bist +fault=none

netsim-bist-top-bank: $(NETSIM)/hnsf_top/netlist.vvp
	scripts/sim/run.sh $@ $(NETSIM)/hnsf_top/bist_bank.log $< +test=bist +fault=bank

netsim-bist-top-linebuf: $(NETSIM)/hnsf_top/netlist.vvp
	scripts/sim/run.sh $@ $(NETSIM)/hnsf_top/bist_linebuf.log $< +test=bist +fault=linebuf

# a stuck bit in each SRAM alone, in four parts by fail bit that make -j4 runs side by
# side. A part brings the node up and runs BIST eight to ten times, far longer than one run.
NETSIM_EACH := $(addprefix netsim-bist-top-each-,0-7 8-15 16-23 24-33)
NETSIM_EACH_TIMEOUT ?= 4800
.PHONY: $(NETSIM_EACH)

netsim-bist-top-each: $(NETSIM_EACH)

$(NETSIM_EACH): netsim-bist-top-each-%: $(NETSIM)/hnsf_top/netlist.vvp
	NETSIM_TIMEOUT=$(NETSIM_EACH_TIMEOUT) scripts/sim/run.sh $@ $(NETSIM)/hnsf_top/bist_each_$*.log $< +test=bist \
	  +fault=each +first=$(firstword $(subst -, ,$*)) +last=$(lastword $(subst -, ,$*))

# power cycle with the bank outputs unknown while off
netsim-power: $(NETSIM)/hnsf_top/netlist.vvp
	scripts/sim/run.sh $@ $(NETSIM)/hnsf_top/power.log $< +test=power

# every check must fail on its bad input, for the reason that the input carries
SELFTEST := $(NETSIM)/selftest

$(SELFTEST)/scan_bank.vvp: scripts/sim/bank_tb.sv tests/cases/netsim_scan_bank.v
	$(call netsim_compile,netsim_bank_tb,$<,$(word 2,$^),-DNETLIST)

$(SELFTEST)/reset_bank.vvp: scripts/sim/bank_tb.sv tests/cases/netsim_reset_bank.v
	$(call netsim_compile,netsim_bank_tb,$<,$(word 2,$^),-DNETLIST)

$(SELFTEST)/bist_tied.v: $(NETSIM)/hnsf_bank/netlist_sim.v tests/cases/netsim_bist_tied.py
	python3 tests/cases/netsim_bist_tied.py $< $@

$(SELFTEST)/bist_bank.vvp: scripts/sim/bank_tb.sv $(SELFTEST)/bist_tied.v
	$(call netsim_compile,netsim_bank_tb,$<,$(word 2,$^),-DNETLIST)

$(SELFTEST)/bist_swapped.v: $(NETSIM)/hnsf_bank/netlist_sim.v tests/cases/netsim_bist_tied.py
	python3 tests/cases/netsim_bist_tied.py $< $@ --bit 2 --swap 3

$(SELFTEST)/bist_swapped.vvp: scripts/sim/bank_tb.sv $(SELFTEST)/bist_swapped.v
	$(call netsim_compile,netsim_bank_tb,$<,$(word 2,$^),-DNETLIST)

$(SELFTEST)/clamp_cut.v: $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_PORTS) tests/cases/netsim_clamp_cut.py
	mkdir -p $(@D)
	python3 tests/cases/netsim_clamp_cut.py $(NETSIM_TOP_NETLIST) $(NETSIM_BANK_PORTS) $@ $(NETSIM_MODEL_OPTIONS)

$(SELFTEST)/power_sim.v: $(SELFTEST)/clamp_cut.v $(NETSIM_BANK_NETLIST)
	cat $^ | $(to_rvt) >$@

$(SELFTEST)/power_top.vvp: scripts/sim/top_tb.sv $(SELFTEST)/power_sim.v
	$(call netsim_compile,netsim_top_tb,$<,$(word 2,$^),-DNETLIST)

# run, expect the exit of a failed check, and find the error that the bad input should give
expect_failure = status=0; $1 || status=$$?; test $$status -eq 1 && grep -q '$2' $3 || \
  { echo "FAIL $@: the $4 check did not fail as its bad input should make it"; exit 1; }

netsim-selftest: $(SELFTEST)/scan_bank.vvp $(SELFTEST)/reset_bank.vvp $(SELFTEST)/bist_bank.vvp \
  $(SELFTEST)/clamp_cut.v $(SELFTEST)/power_top.vvp $(SELFTEST)/bist_swapped.vvp
	$(call netsim_chains,hnsf_bank,4,tests/cases/netsim_scan_bank.v,$(SELFTEST)/chains.args) || \
	  { echo "FAIL $@: chain trace of the scan case"; exit 1; }
	$(call expect_failure,scripts/sim/run.sh selftest-scan $(SELFTEST)/scan.log $< +test=scan \
	  $$(cat $(SELFTEST)/chains.args),chain 2: .* bits wrong,$(SELFTEST)/scan.log,scan)
	$(call expect_failure,scripts/sim/run.sh selftest-reset $(SELFTEST)/reset.log $(word 2,$^) +test=reset,\
	  unknown control output,$(SELFTEST)/reset.log,reset)
	$(call expect_failure,scripts/sim/run.sh selftest-bist $(SELFTEST)/bist.log $(word 3,$^) +test=bist,\
	  bist_fail 00000000. expected 00100000,$(SELFTEST)/bist.log,BIST)
	$(call expect_failure,scripts/sim/run.sh selftest-bist-swapped $(SELFTEST)/bist_swapped.log $(word 6,$^) \
	  +test=bist,way 2 .*bist_fail 00001000. expected 00000100,$(SELFTEST)/bist_swapped.log,BIST fail-bit)
	$(call expect_failure,python3 scripts/sim/clamp_check.py tests/cases/netsim_clamp_missing.v \
	  $(NETSIM_MODEL_OPTIONS) >$(SELFTEST)/clamp_missing.log,rsp_hit reaches .* outside the clamp,\
	  $(SELFTEST)/clamp_missing.log,clamp)
	$(call expect_failure,python3 scripts/sim/clamp_check.py $(word 4,$^) $(NETSIM_BANK_PORTS) \
	  $(NETSIM_MODEL_OPTIONS) >$(SELFTEST)/clamp_cut.log,u_bank1.rsp_valid reaches .* outside the clamp,\
	  $(SELFTEST)/clamp_cut.log,clamp)
	$(call expect_failure,scripts/sim/run.sh selftest-power $(SELFTEST)/power.log $(word 5,$^) +test=power,\
	  unknown control output\|known at power-down is unknown,$(SELFTEST)/power.log,power-cycle)
	@echo "PASS $@: every check failed on its bad input"
