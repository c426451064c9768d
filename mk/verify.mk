# function, models and continuous integration

SIGNOFF_CORES ?= 8

.PHONY: model bench bench-bank bench-top function-bank function-top ci ci-function ci-flow

model:
	$(MAKE) -C model

bench: bench-bank bench-top

bench-bank:
	signoff run signoff/hnsf_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/verify/bench-bank

bench-top:
	signoff run signoff/hnsf_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/verify/bench-top

# mutants run once a level's bench passes; coverage joins at RTL freeze
function-bank:
	signoff run signoff/hnsf_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/verify/function-bank

function-top:
	signoff run signoff/hnsf_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/verify/function-top

ci-function: function-bank function-top

ci-flow: flow-ci top-early

ci: ci-function ci-flow
