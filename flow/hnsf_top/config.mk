include $(PROJECT_DIR)/flow/common/asap7.mk

export DESIGN_NAME = hnsf_top
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/flow/hnsf_top/func.sdc

# line buffer, and the banks as blocks from their placed views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PROJECT_DIR)/build/hnsf_bank/views/hnsf_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PROJECT_DIR)/build/hnsf_bank/views/hnsf_bank_slow.lib

# The bank's RTL is read with the top's, so the front end must know its ways'
# SRAM too, though only the bank's view is instantiated.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
