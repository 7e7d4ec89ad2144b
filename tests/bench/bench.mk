# The testbench built with Verilator outside the sign-off, and the run that
# shows its pass-time check failing

.PHONY: bench_build pass_time_bad

PDK_ROOT ?= /opt/pdk
BENCH_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_OBJ := build/tb/obj

bench_build: $(BENCH_OBJ)/Virx_tb

$(BENCH_OBJ)/Virx_tb: $(wildcard rtl/*.sv) tb/irx_tb.sv tests/bench/bench.mk
	mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN --top-module irx_tb +define+FUNCTIONAL -j 4 \
	  $(BENCH_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(BENCH_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(BENCH_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(BENCH_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(BENCH_LIB)/sg13g2_io/verilog/sg13g2_io.v \
	  $(wildcard rtl/*.sv) tb/irx_tb.sv -Mdir $(BENCH_OBJ) > build/tb/build.log 2>&1 || { tail -20 build/tb/build.log; exit 1; }

# The workload with the pass-time bound lowered to 14,500 cycles, between its
# worst-case pass at 7.407 ns and at 7.143 ns: the run must fail on the pass
# timed at 7.143 ns alone
pass_time_bad: $(BENCH_OBJ)/Virx_tb
	bash tests/bench/pass_time_bad.sh $(BENCH_OBJ)/Virx_tb
