RTL := ../../../rtl
MODELS := ../../../models
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS := $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
OUT ?= ../../../build/unit/periphery
VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY
ICARUS_FLAGS := -g2012

WRAPPERS := $(RTL)/rdma_clock_gate.sv $(RTL)/rdma_sync.sv $(RTL)/rdma_reset_sync.sv $(RTL)/rdma_sram_sp.sv $(RTL)/rdma_sram_2clk.sv $(wildcard $(MODELS)/*.sv)
FIFO_RTL := $(RTL)/rdma_out_fifo.sv $(RTL)/rdma_ilk_out.sv
CORE_RTL := $(RTL)/rdma_reg_port.sv $(RTL)/rdma_regs.sv $(RTL)/rdma_ring.sv $(RTL)/rdma_prefetch.sv

.PHONY: all tb_out_fifo tb_out_fifo_4state tb_registers tb_reset_state

all: tb_out_fifo tb_out_fifo_4state tb_registers tb_reset_state

# two unrelated clocks, resets of either side in mid-traffic, closing beats
tb_out_fifo: $(OUT)/tb_out_fifo/sim
	$< | tee $(OUT)/tb_out_fifo.log
	grep -q '^PASS' $(OUT)/tb_out_fifo.log

$(OUT)/tb_out_fifo/sim: tb_out_fifo.sv $(FIFO_RTL) $(WRAPPERS)
	mkdir -p $(OUT)/tb_out_fifo
	verilator $(VERILATOR_FLAGS) --top-module tb_out_fifo --Mdir $(OUT)/tb_out_fifo -o sim $^ $(CELLS)

tb_out_fifo_4state: tb_out_fifo.sv $(FIFO_RTL) $(WRAPPERS)
	mkdir -p $(OUT)
	iverilog $(ICARUS_FLAGS) -s tb_out_fifo -o $(OUT)/tb_out_fifo.vvp $^ $(CELLS)
	vvp -n $(OUT)/tb_out_fifo.vvp | tee $(OUT)/tb_out_fifo_4state.log
	grep -q '^PASS' $(OUT)/tb_out_fifo_4state.log

# register handshake, ring context, prefetch and write-backs
tb_registers: $(OUT)/tb_registers/sim
	$< | tee $(OUT)/tb_registers.log
	grep -q '^PASS' $(OUT)/tb_registers.log

$(OUT)/tb_registers/sim: tb_registers.sv $(CORE_RTL) $(WRAPPERS)
	mkdir -p $(OUT)/tb_registers
	verilator $(VERILATOR_FLAGS) --top-module tb_registers --Mdir $(OUT)/tb_registers -o sim $^ $(CELLS)

tb_reset_state: tb_reset_state.sv $(CORE_RTL) $(WRAPPERS)
	mkdir -p $(OUT)
	iverilog $(ICARUS_FLAGS) -s tb_reset_state -o $(OUT)/tb_reset_state.vvp $^ $(CELLS)
	vvp -n $(OUT)/tb_reset_state.vvp | tee $(OUT)/tb_reset_state.log
	grep -q '^PASS' $(OUT)/tb_reset_state.log
