# RELEASE 2.2 KEEPS RELEASE 2.1'S PORTS
# Every run of release 2.2's bench (designs/bobolink_qu_lp.json, at the first clock's period, 1.0 ns,
# and seed 1), simulated with release 2.1's RTL with late change 3 (build/eco3/src) and with
# release 2.2's (build/lp/src). A recorder bound into bobolink_qu takes every output port that the
# top's RTL declares, just before every rising edge of clk and of ring_clk, and the two copies'
# traces must agree edge by edge (tools/port_trace.sh, scripts/compare_ports.py). The comparison fails on the
# first difference (run, clock, edge, time, port), on a run that was not simulated or whose bench
# failed in either copy, and on a trace that is empty or shorter than the other. At most 4
# simulations run at once, each on one thread (PORT_TRACE_JOBS), so run these two targets one
# after the other, not under one make -j.
PORTS := $(BUILD)/ports
PORTS_RUN := sh tools/port_trace.sh
PORTS_RELEASED := 2.1 designs/bobolink_qu_1000_eco3.json $(ECO3_SRC)
PORTS_LP_DESIGN := designs/bobolink_qu_lp.json

.PHONY: compare-ports-lp compare-ports-lp-fault
compare-ports-lp: eco3-src lp-src
	$(PORTS_RUN) $(PORTS)/lp $(PORTS_RELEASED) 2.2 $(PORTS_LP_DESIGN) $(LP_SRC)

# The planted change goes onto a copy of release 2.2's source in build/ports, never into
# build/lp/src. It changes a response field only while rsp_valid is low, which the bench does not
# read: every bench run must still pass in both copies, and the comparison must fail on a
# coreN_rsp_ field.
PORTS_FAULT_CASE := tests/cases/lp_port_rsp_cleared_while_idle.patch
PORTS_FAULT := $(PORTS)/lp_fault
PORTS_FAULT_PORT := core[0-7]_rsp_(status|warp|tag|data)
# A failing run may give nothing but a difference on response fields: its first difference, the
# other fields that differ on that edge and where the other clock's trace first differs. A bench
# failure, a missing or short trace, a run not simulated or another port fails the target.
PORTS_FAULT_VALUE := [0-9]+.[bh][0-9a-fxz]+
PORTS_FAULT_FIRST := first difference at [a-z_]+ edge [0-9]+, [0-9.]+ ns: port $(PORTS_FAULT_PORT)
PORTS_FAULT_VALUES := 2\.1 $(PORTS_FAULT_VALUE), 2\.2-planted $(PORTS_FAULT_VALUE)
PORTS_FAULT_ALSO := (; also $(PORTS_FAULT_PORT)(, $(PORTS_FAULT_PORT))*)?
PORTS_FAULT_OTHER := (; [a-z_]+ first differs at edge [0-9]+, [0-9.]+ ns \($(PORTS_FAULT_PORT)\))*
PORTS_FAULT_ONLY := ^FAIL run [^:]+: $(PORTS_FAULT_FIRST) $(PORTS_FAULT_VALUES)$(PORTS_FAULT_ALSO)$(PORTS_FAULT_OTHER)$$
compare-ports-lp-fault: eco3-src lp-src $(PORTS_FAULT_CASE)
	@rm -rf $(PORTS_FAULT) && mkdir -p $(PORTS_FAULT)
	@cp -r $(LP_SRC) $(PORTS_FAULT)/src
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(PORTS_FAULT)/src -i $(CURDIR)/$(PORTS_FAULT_CASE) > /dev/null \
	  || { echo "$(PORTS_FAULT_CASE) does not apply to release 2.2's source"; exit 1; }
	@if $(PORTS_RUN) $(PORTS_FAULT)/work $(PORTS_RELEASED) 2.2-planted $(PORTS_LP_DESIGN) $(PORTS_FAULT)/src \
	  > $(PORTS_FAULT)/compare.log 2>&1; then \
	  echo "the port comparison passed release 2.2 with $(PORTS_FAULT_CASE) planted"; exit 1; fi
	@if grep -E '^FAIL' $(PORTS_FAULT)/compare.log | grep -v -E '$(PORTS_FAULT_ONLY)'; then \
	  echo "the planted copy failed for another reason than a port difference"; exit 1; fi
	@grep -E '^FAIL run [^:]+: $(PORTS_FAULT_FIRST) ' \
	  $(PORTS_FAULT)/compare.log || { echo "the port comparison did not fail on a response field"; exit 1; }
	@grep -E '^compare-ports: ' $(PORTS_FAULT)/compare.log
