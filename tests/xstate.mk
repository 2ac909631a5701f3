XSTATE_DIR ?= build/xstate
XSTATE_ROOT ?= .
XSTATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XSTATE_SRAMS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
XSTATE_RUN := timeout 120 vvp -n

.PHONY: xstate xstate-netlist

# the design's file list
xstate:
	mkdir -p $(XSTATE_DIR)
	python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	  print("\n".join(sys.argv[2] + "/" + f for f in files))' \
	  $(XSTATE_ROOT)/design.json $(XSTATE_ROOT) > $(XSTATE_DIR)/rtl.f
	iverilog -g2012 -s xstate_tb -o $(XSTATE_DIR)/rtl.vvp tb/xstate_tb.sv -c $(XSTATE_DIR)/rtl.f \
	  $(XSTATE_SRAMS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v > $(XSTATE_DIR)/rtl_build.log 2>&1 \
	  || { cat $(XSTATE_DIR)/rtl_build.log; exit 1; }
	$(XSTATE_RUN) $(XSTATE_DIR)/rtl.vvp > $(XSTATE_DIR)/rtl.log 2>&1 || true
	cat $(XSTATE_DIR)/rtl.log
	test "$$(tail -n 1 $(XSTATE_DIR)/rtl.log)" = "XSTATE PASS"

# The bench reaches the netlist through a generated wrapper, which also serves
# netlists whose ports are split into bits. The cell models come last because they end with
# `default_nettype none. Only the flop models carry UNIT_DELAY, so gates are
# zero delay and every flop output moves 1 ns after its clock.
xstate-netlist:
	test -n "$(NETLIST)" || { echo "XSTATE FAIL: NETLIST is not set"; exit 1; }
	test -f "$(NETLIST)" || { echo "XSTATE FAIL: $(NETLIST) not found"; exit 1; }
	test -f $(XSTATE_CELLS)/sky130_fd_sc_hd.v || { echo "XSTATE FAIL: no cell models under $(XSTATE_CELLS)"; exit 1; }
	mkdir -p $(XSTATE_DIR)
	python3 tests/xstate_wrapper.py $(NETLIST) $(XSTATE_DIR)/netlist_top.v
	iverilog -g2012 -s xstate_tb -o $(XSTATE_DIR)/netlist.vvp -DXSTATE_DUT=xstate_netlist_top \
	  -DFUNCTIONAL -DUNIT_DELAY=#1 tb/xstate_tb.sv $(XSTATE_DIR)/netlist_top.v $(NETLIST) $(XSTATE_SRAMS) \
	  $(XSTATE_CELLS)/primitives.v $(XSTATE_CELLS)/sky130_fd_sc_hd.v > $(XSTATE_DIR)/netlist_build.log 2>&1 \
	  || { cat $(XSTATE_DIR)/netlist_build.log; exit 1; }
	$(XSTATE_RUN) $(XSTATE_DIR)/netlist.vvp > $(XSTATE_DIR)/netlist.log 2>&1 || true
	cat $(XSTATE_DIR)/netlist.log
	test "$$(tail -n 1 $(XSTATE_DIR)/netlist.log)" = "XSTATE PASS"
