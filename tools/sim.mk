SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1200

# kit models, cells without their specify blocks, SRAMs in their functional form
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_MEMORY_MODELS = $(foreach memory,256x32 512x32,$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_$(memory)_c2_bm_bist.v) \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# one four-state netlist run: bench top, include folder, files, log
# Poppy exits 1 on $error, and a run past SIM_TIMEOUT seconds is stopped and fails.
gate_sim = timeout $(SIM_TIMEOUT) $(SIM) sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --seed 1 +incdir+$(2) --top $(1) $(3) $(SIM_CELL_MODELS) $(SIM_MEMORY_MODELS) \
  > $(4) 2>&1
