SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4
OUT := build/signoff-only

$(shell mkdir -p build/unit)

.PHONY: unit-tile unit-key-buffer unit-decomposer unit-ciphertext unit-register-port xcheck
.PHONY: test ci model-check proof vectors bench-top bench-tile unit-benches tile-place early-tile \
	top-synth early-top floorplan-check signoff views tile-views pictures-routed picture-tile clean

# CI
# The landing check runs its four long parts side by side, each at its own thread count, so that together they keep
# to the machine's 15 cores: the top's sign-off groups (6), the tile's (3), the tile's placement (4) and the top's
# synthesis (2).
TOP_BENCH_JOBS ?= 6
TILE_BENCH_JOBS ?= 3
TILE_PLACE_JOBS ?= 4
TOP_SYNTH_JOBS ?= 2

test:
	$(MAKE) --no-print-directory model-check proof
	$(MAKE) --no-print-directory --output-sync=target -j 4 bench-top bench-tile early-tile early-top \
		JOBS_TOP_BENCH=$(TOP_BENCH_JOBS) JOBS_TILE_BENCH=$(TILE_BENCH_JOBS) JOBS_TILE_PLACE=$(TILE_PLACE_JOBS) \
		JOBS_TOP_SYNTH=$(TOP_SYNTH_JOBS)

ci: model-check proof bench-top bench-tile tile-place early-tile top-synth early-top

# MODELS
model-check:
	$(PYTHON) model/trona_model.py --selftest
	$(PYTHON) model/cycle_model.py --steps 1

vectors:
	$(PYTHON) tests/cases/gen_cases.py

# UNIT BENCHES
VERILATE = verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Irtl
UNIT = build/unit

unit-benches: unit-tile unit-key-buffer unit-decomposer unit-ciphertext unit-register-port

unit-tile:
	$(VERILATE) --top-module bru_tile_tb -Mdir $(UNIT)/tile tb/tile/bru_tile_tb.sv rtl/bru_tile.v rtl/tile_*.v \
		rtl/bru_clock_gate.v tb/models/icg_cell.v > $(UNIT)-tile.log
	$(UNIT)/tile/Vbru_tile_tb | tee -a $(UNIT)-tile.log | grep -q "BENCH PASS"

unit-key-buffer:
	$(VERILATE) --top-module bru_key_buffer_tb -Mdir $(UNIT)/key_buffer tb/key_buffer/bru_key_buffer_tb.sv \
		rtl/bru_key_buffer.v rtl/key_*.v rtl/bru_clock_gate.v rtl/bru_sram_256x128.v rtl/bru_sram_256x64.v \
		rtl/models/fakeram_256x128.v rtl/models/fakeram_256x64.v tb/models/icg_cell.v > $(UNIT)-key-buffer.log
	for run in "+test=basic" "+test=stress +seed=1" "+test=stress +seed=2" "+test=resets +seed=1" \
		"+test=resets +seed=2" "+test=model" "+test=pause" "+test=refuse"; do \
		$(UNIT)/key_buffer/Vbru_key_buffer_tb $$run | tee -a $(UNIT)-key-buffer.log | grep -q "BENCH PASS" || exit 1; \
	done

unit-decomposer:
	$(VERILATE) --top-module bru_decomposer_tb -Mdir $(UNIT)/decomposer tb/decomposer/bru_decomposer_tb.sv \
		rtl/bru_decomposer.v rtl/decomposer_*.v rtl/bru_clock_gate.v rtl/bru_sram_256x128.v rtl/bru_sram_256x64.v \
		rtl/models/fakeram_256x128.v rtl/models/fakeram_256x64.v tb/models/icg_cell.v > $(UNIT)-decomposer.log
	$(UNIT)/decomposer/Vbru_decomposer_tb | tee -a $(UNIT)-decomposer.log | grep -q "BENCH PASS"

unit-ciphertext:
	$(VERILATE) --top-module bru_ciphertext_port_tb -Mdir $(UNIT)/ciphertext tb/decomposer/bru_ciphertext_port_tb.sv \
		rtl/bru_ciphertext_port.v rtl/bru_clock_gate.v rtl/bru_sram_256x64.v rtl/bru_sram_256x34.v \
		rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x34.v tb/models/icg_cell.v > $(UNIT)-ciphertext.log
	$(UNIT)/ciphertext/Vbru_ciphertext_port_tb | tee -a $(UNIT)-ciphertext.log | grep -q "BENCH PASS"

unit-register-port:
	$(VERILATE) --top-module bru_register_port_tb -Mdir $(UNIT)/register_port --x-assign unique --x-initial unique \
		rtl/bru_sync.v rtl/bru_reset_sync.v rtl/bru_register_port.v tb/units/bru_register_port_tb.sv > $(UNIT)-register-port.log
	for seed in 1 2 3 4; do \
		$(UNIT)/register_port/Vbru_register_port_tb +verilator+seed+$$seed +verilator+rand+reset+2 \
			| tee -a $(UNIT)-register-port.log | grep -q "BENCH PASS" || exit 1; \
	done
	$(UNIT)/register_port/Vbru_register_port_tb +test=handshake +verilator+seed+1 +verilator+rand+reset+2 \
		| tee -a $(UNIT)-register-port.log | grep -q "BENCH PASS"
	$(UNIT)/register_port/Vbru_register_port_tb +test=withdraw +verilator+seed+1 +verilator+rand+reset+2 \
		| tee -a $(UNIT)-register-port.log | grep -q "BENCH PASS"

# STAGING PROOF
# The key buffer's staging bound and its open port entry, proved for any read pattern.
proof:
	rm -rf build/proof && mkdir -p build/proof
	cp tb/key_buffer/staging_proof.sby build/proof/
	cd build/proof && sed -i 's|^\.\./\.\./|$(CURDIR)/|; s|^staging_proof.sv|$(CURDIR)/tb/key_buffer/staging_proof.sv|' staging_proof.sby && \
		sby -f staging_proof.sby > sby.log 2>&1; tail -1 sby.log; grep -q "DONE (PASS" sby.log

# FOUR-STATE RESET CHECK
xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp -Irtl -s reset_xcheck_tb tb/xcheck/reset_xcheck_tb.v \
		tb/models/icg_cell.v rtl/models/*.v rtl/*.v
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/xcheck.log | grep -q "XCHECK PASS"

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
bench-top:
	$(SIGNOFF) run signoff/trona_bru.toml -j $(or $(JOBS_TOP_BENCH),$(JOBS)) --only lock,design,bench,coverage,mutants --out $(OUT)/trona_bru

bench-tile:
	$(SIGNOFF) run signoff/bru_tile.toml -j $(or $(JOBS_TILE_BENCH),$(JOBS)) --only lock,design,bench,coverage,mutants --out $(OUT)/bru_tile

# FLOW
tile-place:
	$(MAKE) -C flow tile-place FLOW_THREADS=$(or $(JOBS_TILE_PLACE),$(JOBS))

early-tile: tile-place
	$(SIGNOFF) run signoff/bru_tile.toml -j $(or $(JOBS_TILE_PLACE),$(JOBS)) --early build/flow/results/asap7/bru_tile/base/3_place.odb \
		--out build/signoff/bru_tile.early

top-synth:
	$(MAKE) -C flow top-synth FLOW_THREADS=$(or $(JOBS_TOP_SYNTH),$(JOBS))

early-top: top-synth
	$(SIGNOFF) run signoff/trona_bru.toml -j $(or $(JOBS_TOP_SYNTH),$(JOBS)) --early build/flow/results/asap7/trona_bru/base/1_2_yosys.v \
		--out build/signoff/trona_bru.early

# HAND-OFF VIEWS
# Each level's layout, abstract, netlist, and a timing view and parasitics for each corner, with the constraints of
# each mode, gathered in build/views, where the top's flow and sign-off read the tile's. The kit has one extraction
# deck for every corner, so each corner's parasitics are the flow's extraction of the final layout, from which that
# corner's timing view is written too. They need no sign-off run.
VIEWS = build/views
TILE_RESULTS = build/flow/results/asap7/bru_tile/feed
TOP_RESULTS = build/flow/results/asap7/trona_bru/base
CORNERS = slow typical fast
MODES = func shift

tile-views:
	$(MAKE) -C flow tile-views FLOW_THREADS=$(JOBS)
	mkdir -p $(VIEWS)
	cp $(TILE_RESULTS)/bru_tile.lef $(foreach corner,$(CORNERS),$(TILE_RESULTS)/bru_tile_$(corner).lib) $(VIEWS)/
	cp $(TILE_RESULTS)/6_final.gds $(VIEWS)/bru_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(VIEWS)/bru_tile.v
	for corner in $(CORNERS); do cp $(TILE_RESULTS)/6_final.spef $(VIEWS)/bru_tile_$$corner.spef || exit 1; done
	cp $(foreach mode,$(MODES),$(TILE_RESULTS)/bru_tile_$(mode).sdc) $(VIEWS)/

views: tile-views
	$(MAKE) -C flow top-views FLOW_THREADS=$(JOBS)
	cp $(TOP_RESULTS)/trona_bru.lef $(foreach corner,$(CORNERS),$(TOP_RESULTS)/trona_bru_$(corner).lib) $(VIEWS)/
	cp $(TOP_RESULTS)/6_final.gds $(VIEWS)/trona_bru.gds
	cp $(TOP_RESULTS)/6_final.v $(VIEWS)/trona_bru.v
	for corner in $(CORNERS); do cp $(TOP_RESULTS)/6_final.spef $(VIEWS)/trona_bru_$$corner.spef || exit 1; done
	cp $(foreach mode,$(MODES),$(TOP_RESULTS)/trona_bru_$(mode).sdc) $(VIEWS)/

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks.
# Each step runs even when an earlier one fails, and the target fails if any did.
signoff: views
	status=0; \
	$(SIGNOFF) run signoff/bru_tile.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/trona_bru.toml -j $(JOBS) || status=1; \
	$(MAKE) -f flow/checks/checks.mk own-checks JOBS=$(JOBS) || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# PICTURES
# The routed pictures need the klayout module, which the flow's own Python has.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

pictures-routed:
	$(KLAYOUT_PYTHON) flow/checks/layout_picture.py $(TILE_RESULTS)/6_final.gds runs/bru_tile_routed.png --height 600 \
		--top-metal 6
	$(KLAYOUT_PYTHON) flow/checks/layout_picture.py $(TOP_RESULTS)/6_final.gds runs/trona_bru_routed.png --height 400 \
		--top-metal 7

picture-tile:
	PICTURE_ODB=build/flow/results/asap7/bru_tile/base/3_place.odb PICTURE_DUMP=build/bru_tile_placed.dump \
		openroad -no_init -exit flow/checks/placement_dump.tcl > build/bru_tile_placed.log
	$(PYTHON) flow/checks/placement_picture.py build/bru_tile_placed.dump runs/bru_tile_placed.png --height 600

clean:
	rm -rf build/signoff-only build/signoff
