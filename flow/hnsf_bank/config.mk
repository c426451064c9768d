include $(PROJECT_DIR)/flow/common/asap7.mk

export DESIGN_NAME = hnsf_bank
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/designs/hnsf_bank.json))
export SDC_FILE = $(PROJECT_DIR)/flow/hnsf_bank/func.sdc

# filter ways
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
