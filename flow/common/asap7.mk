export PLATFORM = asap7

# mapping
export CORNER = WC
# SLVT is left out: mapping with it put 28.2% of the bank's cells on SLVT, over the
# 28% limit, while LVT and RVT alone place the bank with positive slack
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
