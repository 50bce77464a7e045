VERILATOR ?= verilator
SCAN_DIR ?= $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_TIMEOUT ?= 1800
SCAN_JOBS ?= 8

# the compiler's optimization of the cluster's model took over half an
# hour, so the model is compiled without it
SCAN_OPT ?= -O0

kit_models := $(PLATFORM_DIR)/verilog/stdcell
kit_files := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
             asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
scan_cells := $(foreach flavor,R L SL,$(addprefix $(SCAN_DIR)/cells_$(flavor)/,$(kit_files)))

# the kit's flop and latch models change their outputs in the same instant as
# the clock, so a flop on a deeper branch of the zero-delay clock tree would
# take its neighbour's new value; 10 ps from clock to output keeps the order
$(SCAN_DIR)/cells_R/%.v: $(kit_models)/%.v
	mkdir -p $(@D)
	sed -E 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.01 (\1, \2);/' $< > $@

# the kit models only the regular threshold; the low and super-low flavours
# have the same functions, so their models are the regular ones renamed
$(SCAN_DIR)/cells_L/%.v: $(SCAN_DIR)/cells_R/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells_SL/%.v: $(SCAN_DIR)/cells_R/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

scan_held_xch_tile := clk_core,scan_en,scan_in,rst_n
scan_held_xch_cluster := clk_core,clk_axi,scan_clk,test_mode,scan_en,scan_in,rst_core_n,rst_axi_n
scan_defines_xch_cluster := +define+XCH_CLUSTER
scan_netlists_xch_cluster := $(TILE_BUILD)/final.v
# tile t's chains reach the cluster's scan_in[7t] to scan_in[7t+6], in the
# order of the tile's own chain file
scan_chains_xch_cluster := $(foreach place,0:0 1:7 2:14 3:21 4:28 5:35 6:42 7:49,$(TILE_BUILD)/scan_chains.txt:u_tile$(place))

# fill, tap and decap cells have no ports or function, and the cluster's
# netlist holds about 870,000, so the simulator reads copies without them
physical_cell := ^ (FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$$
scan_logic_xch_tile := $(SCAN_DIR)/xch_tile.v
scan_logic_xch_cluster := $(SCAN_DIR)/xch_cluster.v $(SCAN_DIR)/xch_tile.v

$(SCAN_DIR)/$(BLOCK).v: $(SCAN_NETLIST)
	mkdir -p $(@D)
	grep -Ev '$(physical_cell)' $< > $@

ifeq ($(BLOCK),xch_cluster)
$(SCAN_DIR)/xch_tile.v: $(TILE_BUILD)/final.v
	mkdir -p $(@D)
	grep -Ev '$(physical_cell)' $< > $@
endif

.PHONY: scan-sim

$(SCAN_DIR)/scan_dut.svh $(SCAN_DIR)/chains.tab &: $(SCAN_NETLIST) $(SCAN_CHAINS) $(scan_netlists_$(BLOCK)) tests/scan/chains.py
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/chains.py --top $(BLOCK) $(addprefix --netlist ,$(SCAN_NETLIST) $(scan_netlists_$(BLOCK))) \
	  --chains $(SCAN_CHAINS) $(addprefix --chains ,$(scan_chains_$(BLOCK))) --held $(scan_held_$(BLOCK)) \
	  --include $(SCAN_DIR)/scan_dut.svh --table $(SCAN_DIR)/chains.tab

$(SCAN_DIR)/obj/Vscan_tb: $(SCAN_DIR)/scan_dut.svh tests/scan/scan_tb.sv $(scan_logic_$(BLOCK)) $(scan_cells)
	$(VERILATOR) --binary --timing --x-initial unique --x-assign unique --top-module scan_tb --build-jobs $(SCAN_JOBS) \
	  -MAKEFLAGS "OPT_FAST=$(SCAN_OPT) OPT_SLOW=$(SCAN_OPT)" \
	  -Wno-fatal -Wno-TIMESCALEMOD -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN $(scan_defines_$(BLOCK)) \
	  -I$(SCAN_DIR) --Mdir $(SCAN_DIR)/obj tests/scan/scan_tb.sv $(scan_logic_$(BLOCK)) $(scan_cells) \
	  > $(SCAN_DIR)/build.log 2>&1 || { tail -30 $(SCAN_DIR)/build.log; exit 1; }

scan-sim: $(SCAN_DIR)/obj/Vscan_tb $(SCAN_DIR)/chains.tab
	timeout $(SCAN_TIMEOUT) $(SCAN_DIR)/obj/Vscan_tb +verilator+rand+reset+2 +chains=$(SCAN_DIR)/chains.tab \
	  > $(SCAN_DIR)/sim.log 2>&1 || { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	grep '^scan:' $(SCAN_DIR)/sim.log
