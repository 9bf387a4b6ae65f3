# four-state reset simulation of the RTL: $(call reset_x_sim,PLUSARGS)
reset_x_bench = tb/fha_reset_x_tb.sv
reset_x_files = $(RTL_fha_top) $(MACRO_MODELS) $(reset_x_bench)
reset_x_sim = poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(CORES) --seed 1 --top fha_reset_x_tb $(reset_x_files) $(1)

# flat timing on the layout tool, which reads the same script many times faster than the timer
.PHONY: check-flat-fast
check-flat-fast:
	$(MAKE) --no-print-directory check-flat FLAT_TIMER=$(OPENROAD_EXE)
