# ROUTER MARKERS AT THE SLICES
# The top's recovery stage lists the markers that lie between a top net and a slice's abstract
# alone. Each is checked against real metal: the kit's DRC deck runs on a flat 4 um window of the
# merged GDS around it, and no rule of the marker's layer may fire within 0.5 um of its box.
MARKERS := $(LP)/markers
MARKER_DRC := scripts/marker_drc.py
MARKER_LIST := $(LP)/top/recover_slice_markers.txt
MARKER_GDS := $(LP)/top/bobolink_qu.gds
MARKER_DRC_LAYOUT = --gds $(MARKER_GDS) --def $(LP)/top/route.def --slice-gds $(LP)/slice/qu_slice.gds \
  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --threads 2
MARKER_DRC_RUN = python3 $(MARKER_DRC) --markers $(MARKER_LIST) --log $(LP)/top/eco.log $(MARKER_DRC_LAYOUT)

.PHONY: lp-marker-drc lp-marker-drc-fault

lp-marker-drc: $(MARKER_DRC) $(MARKER_LIST) $(MARKER_GDS)
	@rm -rf $(MARKERS)/windows $(MARKERS)/reports $(MARKERS)/deck && mkdir -p $(MARKERS)
	@$(MARKER_DRC_RUN) --out $(MARKERS) > $(MARKERS)/marker_drc.log 2>&1; status=$$?; \
	  cat $(MARKERS)/marker_drc.log; exit $$status

# FAULT CASE
# The router's final pass may leave no marker against a slice, so the case makes its own markers:
# at each slice, on the top's M4 shape that faces a slice's own M4 shape closest across the slice's
# edge (tests/cases/marker_synthetic.py), with a routing log that counts them and a list of the
# slice shapes. The list takes the routed DEF's time, since the check refuses a list newer than the
# GDS. The first marker whose window passes as cropped is taken. In a copy of that window the slice's M4 shape that faces
# the top's shape is moved to 20 nm from it, and the check on that copy must fail with an M4
# spacing rule at the marker, so that a crash or a missing report does not count as a catch.
MARKER_FAULT := $(MARKERS)/fault
MARKER_FAULT_MAKER := tests/cases/marker_synthetic.py
MARKER_FAULT_CASE := tests/cases/marker_slice_shape_moved.py
MARKER_FAULT_GAP := 0.020
MARKER_FAULT_LIST := $(MARKER_FAULT)/markers.txt
MARKER_FAULT_RUN = python3 $(MARKER_DRC) --markers $(MARKER_FAULT_LIST) --log $(MARKER_FAULT)/eco.log $(MARKER_DRC_LAYOUT)
MARKER_FAULT_CAUGHT = ^marker $$number .*; M4 rules nearby: [^;]*M4\.S\.[0-9]+ \([0-9]+\)[^;]*;.*; FAIL\$$

lp-marker-drc-fault: $(MARKER_DRC) $(MARKER_FAULT_MAKER) $(MARKER_FAULT_CASE) $(MARKER_GDS)
	@rm -rf $(MARKER_FAULT) && mkdir -p $(MARKER_FAULT)
	@python3 $(MARKER_FAULT_MAKER) $(MARKER_GDS) $(LP)/top/route.def $(LP)/slice/qu_slice.gds $(MARKER_FAULT_LIST) \
	  $(MARKER_FAULT)/eco.log $(MARKER_FAULT)/shapes.txt > $(MARKER_FAULT)/marker.log 2>&1 \
	  || { echo "lp-marker-drc-fault: no marker could be made"; tail -3 $(MARKER_FAULT)/marker.log; exit 1; }
	@touch -r $(LP)/top/route.def $(MARKER_FAULT_LIST)
	@$(MARKER_FAULT_RUN) --out $(MARKER_FAULT)/cropped > $(MARKER_FAULT)/cropped.log 2>&1; \
	  grep -q '^marker drc: [0-9]* markers checked' $(MARKER_FAULT)/cropped.log \
	  || { echo "lp-marker-drc-fault: the check did not end on the made markers"; tail -3 $(MARKER_FAULT)/cropped.log; exit 1; }
	@number=$$(grep -m1 -E '^marker [0-9]+ .*; PASS$$' $(MARKER_FAULT)/cropped.log | cut -d ' ' -f 2); \
	  test -n "$$number" || { echo "lp-marker-drc-fault: no made marker passes as cropped"; exit 1; }; \
	  grep -m1 "^marker synthetic $$number:" $(MARKER_FAULT)/marker.log | sed 's/^/lp-marker-drc-fault: /'; \
	  grep "^marker $$number " $(MARKER_FAULT)/cropped.log | sed 's/^/lp-marker-drc-fault: cropped: /'; \
	  python3 $(MARKER_FAULT_CASE) $(MARKER_FAULT)/cropped/windows/$${number}_u_slice*.gds $(MARKER_FAULT_LIST) \
	    $$number $(MARKER_FAULT_GAP) $(MARKER_FAULT)/moved.gds $(MARKER_FAULT)/shapes.txt > $(MARKER_FAULT)/case.log 2>&1 \
	    || { echo "lp-marker-drc-fault: the case could not be made"; tail -3 $(MARKER_FAULT)/case.log; exit 1; }; \
	  sed 's/^/lp-marker-drc-fault: /' $(MARKER_FAULT)/case.log; \
	  if $(MARKER_FAULT_RUN) --only $$number --window-gds $$number=$(MARKER_FAULT)/moved.gds \
	    --out $(MARKER_FAULT)/moved > $(MARKER_FAULT)/moved.log 2>&1; then \
	    echo "lp-marker-drc-fault: the moved shape was not caught"; exit 1; fi; \
	  grep -E "$(MARKER_FAULT_CAUGHT)" $(MARKER_FAULT)/moved.log | sed 's/^/lp-marker-drc-fault: caught: /' | grep . \
	    || { echo "lp-marker-drc-fault: failed for another reason"; tail -3 $(MARKER_FAULT)/moved.log; exit 1; }
