SRAM_MODEL_DIR ?= sim
SRAM_MODEL_OUT := build/sram_model

.PHONY: sram_model
sram_model:
	rm -rf $(SRAM_MODEL_OUT)
	mkdir -p $(SRAM_MODEL_OUT)
	verilator --binary --timing -j 4 -Wno-SPECIFYIGN -Mdir $(SRAM_MODEL_OUT) --top-module sram_model_tb -o sram_model_tb tests/sram_model_tb.sv $(SRAM_MODEL_DIR)/fakeram_256x128.v $(SRAM_MODEL_DIR)/fakeram_256x64.v > $(SRAM_MODEL_OUT)/build.log
	$(SRAM_MODEL_OUT)/sram_model_tb > $(SRAM_MODEL_OUT)/sram_model_tb.log
	cat $(SRAM_MODEL_OUT)/sram_model_tb.log
	grep -q '^SRAM MODEL PASS$$' $(SRAM_MODEL_OUT)/sram_model_tb.log
