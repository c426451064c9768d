# function, models and continuous integration

SIGNOFF_CORES ?= 8

.PHONY: model bench bench-bank bench-top bench-engine bench-engine-selftest function-bank function-top ci ci-function ci-flow \
  throughput

model:
	$(MAKE) -C model

bench: bench-bank bench-top

bench-bank:
	signoff run signoff/hnsf_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/verify/bench-bank

bench-top:
	signoff run signoff/hnsf_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/verify/bench-top

# mutants run once a level's bench passes, and coverage once it is complete
function-bank:
	signoff run signoff/hnsf_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/verify/function-bank

function-top:
	signoff run signoff/hnsf_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/verify/function-top

ci-function: function-bank function-top bench-engine-selftest bench-engine

ci-flow: flow-ci top-early

ci: ci-function ci-flow

# Throughput stream at the bounds of TT_DEPTH. Verilator's -G reaches only the bench,
# and it has no hierarchical defparam, so each build compiles a copy of hnsf_top.sv
# with its default depth replaced. The flags are those of the sign-off bench build.
THROUGHPUT_DEPTHS := 16 32
THROUGHPUT_JOBS ?= 3
THROUGHPUT := $(BUILD)/throughput
TOP_FILES = $(shell jq -r '.files[]' design.json) $(shell jq -r '.bench.files[]' design.json) tb/models/clock_gate_cell.sv
BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module hnsf_top_tb -o bench --x-initial unique --x-assign unique --output-groups 3 \
  --output-split-cfuncs 1000

# a workload run's figure, which must be printed by a run that passes
workload_verdict = figure=$$(sed -n 's/^FIGURE req_per_kcycle //p' $1); \
  echo "$2FIGURE req_per_kcycle $${figure:-missing}"; \
  [ -n "$$figure" ] && grep -q '^BENCH PASS$$' $1

$(THROUGHPUT)/tt%/bench: $(TOP_FILES) mk/verify.mk
	mkdir -p $(@D)
	sed -E 's/(parameter int TT_DEPTH = )[0-9]+/\1$*/' rtl/top/hnsf_top.sv >$(@D)/hnsf_top.sv
	grep -q 'parameter int TT_DEPTH = $*$$' $(@D)/hnsf_top.sv
	$(BENCH_VERILATOR) --Mdir $(@D)/obj $(filter %_pkg.sv,$(TOP_FILES)) \
	  $(patsubst rtl/top/hnsf_top.sv,$(@D)/hnsf_top.sv,$(filter-out %_pkg.sv,$(TOP_FILES))) >$(@D)/build.log 2>&1
	$(MAKE) -s -C $(@D)/obj -f Vbench.mk -j $(THROUGHPUT_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >>$(@D)/build.log 2>&1
	cp $(@D)/obj/bench $@

throughput: $(foreach depth,$(THROUGHPUT_DEPTHS),$(THROUGHPUT)/tt$(depth)/bench)
	! ( $(call workload_verdict,tests/cases/throughput_no_figure.txt,) ) >/dev/null
	status=0; for depth in $(THROUGHPUT_DEPTHS); do \
	  log=$(THROUGHPUT)/tt$$depth/workload.log; \
	  $(THROUGHPUT)/tt$$depth/bench +verilator+seed+1 +test=workload +tt_depth=$$depth +period_ns=1.111 >$$log 2>&1 || true; \
	  ( $(call workload_verdict,$$log,TT_DEPTH $$depth: ) ) || status=1; \
	done; exit $$status

# Transaction table alone, driven at its own ports. The self-test builds a copy of the
# RTL with tests/cases/tracker_move_unseen.patch applied, on which the bench must fail
# with a back-invalidation snooping ahead of a read that holds its line.
ENGINE := $(BUILD)/bench-engine
ENGINE_RTL := rtl/common/hnsf_pkg.sv rtl/common/hnsf_clk_gate.sv rtl/top/hnsf_engine_first.sv \
  rtl/top/hnsf_engine_encode.sv rtl/top/hnsf_engine_count.sv rtl/top/hnsf_engine_rr.sv rtl/top/hnsf_compack.sv \
  rtl/top/hnsf_tt_req.sv rtl/top/hnsf_tt_victim.sv rtl/top/hnsf_tt.sv
# the C++ is compiled without optimization, which halves the build of a run of about a second
ENGINE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --top-module hnsf_tt_tb -o bench -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(ENGINE)/clean/bench: $(ENGINE_RTL) tb/hnsf_tt_tb.sv tb/models/clock_gate_cell.sv mk/verify.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(ENGINE_VERILATOR) --Mdir $(@D)/obj tb/models/clock_gate_cell.sv $(ENGINE_RTL) tb/hnsf_tt_tb.sv >$(@D)/build.log 2>&1
	cp $(@D)/obj/bench $@

$(ENGINE)/mutant/bench: $(ENGINE_RTL) tb/hnsf_tt_tb.sv tb/models/clock_gate_cell.sv tests/cases/tracker_move_unseen.patch mk/verify.mk
	rm -rf $(@D) && mkdir -p $(@D)
	tar -cf - $(ENGINE_RTL) | tar -xf - -C $(@D)
	patch -p1 -d $(@D) <tests/cases/tracker_move_unseen.patch
	$(ENGINE_VERILATOR) --Mdir $(@D)/obj tb/models/clock_gate_cell.sv $(addprefix $(@D)/,$(ENGINE_RTL)) tb/hnsf_tt_tb.sv \
	  >$(@D)/build.log 2>&1
	cp $(@D)/obj/bench $@

bench-engine: $(ENGINE)/clean/bench
	$< >$(ENGINE)/clean/run.log 2>&1 || true
	sed -n '/^victim insertion cases reached/,$$p' $(ENGINE)/clean/run.log | grep -v '^-'
	grep -c '^ERROR' $(ENGINE)/clean/run.log | sed 's/^/errors: /' || true
	[ "$$(grep -v '^- ' $(ENGINE)/clean/run.log | tail -n 1)" = "BENCH PASS" ]

bench-engine-selftest: $(ENGINE)/mutant/bench
	$< >$(ENGINE)/mutant/run.log 2>&1 || true
	grep -m 3 'snoops while read' $(ENGINE)/mutant/run.log
	grep -q '^BENCH FAIL' $(ENGINE)/mutant/run.log
