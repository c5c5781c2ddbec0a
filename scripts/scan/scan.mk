# Scan shift simulation of both levels on the layout netlists
SCAN_FLOW ?= $(or $(FX_BUILD),build/flow)
SCAN_BUILD ?= build/scan
SCAN_SIMULATOR ?= icarus
scan_run = PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan/scan_sim.py --build $(SCAN_FLOW) --simulator $(SCAN_SIMULATOR)

.PHONY: scan-tile scan-top scan scan-selftest

scan-tile:
	$(scan_run) lane_tile --work $(SCAN_BUILD)/lane_tile

scan-top:
	$(scan_run) frame_extrapolator --work $(SCAN_BUILD)/frame_extrapolator

scan: scan-tile scan-top

# Broken tile netlists, each of which must fail with a chain error, and the
# good netlist against a limit one flop below its longest chain
# An exit status of 2 means the run itself broke, which the self-test does not
# count as a caught fault. Without a final netlist the scan stage's database
# stands in.
scan-selftest:
	@mkdir -p $(SCAN_BUILD)/broken
	@netlist=$(SCAN_FLOW)/lane_tile/final.v; \
	if [ ! -f $$netlist ]; then \
	  netlist=$(SCAN_BUILD)/broken/lane_tile.v; \
	  FX_DATABASE=$(SCAN_FLOW)/lane_tile/scan.odb FX_NETLIST=$$netlist \
	    openroad -exit -no_init flow/write_netlist.tcl > $(SCAN_BUILD)/broken/write_netlist.log 2>&1 || exit 1; \
	fi; \
	for fault in swap skip cut; do \
	  python3 scripts/scan/break_chain.py $$netlist $(SCAN_FLOW)/lane_tile/scan_chains.txt \
	    $(SCAN_BUILD)/broken/lane_tile_$$fault.v --chain 3 --position 40 --fault $$fault || exit 1; \
	  $(scan_run) lane_tile --netlist $(SCAN_BUILD)/broken/lane_tile_$$fault.v \
	    --work $(SCAN_BUILD)/broken/$$fault > $(SCAN_BUILD)/broken/$$fault.log 2>&1; \
	  status=$$?; \
	  grep "chains checked\|could not run" $(SCAN_BUILD)/broken/$$fault.log; \
	  if [ $$status -ne 1 ]; then echo "scan self-test: $$fault not caught (exit $$status)"; exit 1; fi; \
	done; \
	longest=$$(awk '$$1 == "chain" && $$NF > longest {longest = $$NF} END {print longest + 0}' $(SCAN_FLOW)/lane_tile/scan_chains.txt); \
	[ $$longest -gt 0 ] || { echo "scan self-test: no chain in the tile's list"; exit 1; }; \
	sed "s/^set scan_chain_limit .*/set scan_chain_limit $$((longest - 1))/" flow/lane_tile/settings.tcl > $(SCAN_BUILD)/broken/settings.tcl; \
	grep -q "^set scan_chain_limit $$((longest - 1))$$" $(SCAN_BUILD)/broken/settings.tcl || { echo "scan self-test: no lower limit written"; exit 1; }; \
	$(scan_run) lane_tile --netlist $$netlist --settings $(SCAN_BUILD)/broken/settings.tcl \
	  --work $(SCAN_BUILD)/broken/limit > $(SCAN_BUILD)/broken/limit.log 2>&1; \
	status=$$?; \
	grep "longest chain\|could not run" $(SCAN_BUILD)/broken/limit.log; \
	if [ $$status -ne 1 ]; then echo "scan self-test: a chain over the limit not caught (exit $$status)"; exit 1; fi; \
	echo "scan self-test: every broken chain and the lower limit failed"
