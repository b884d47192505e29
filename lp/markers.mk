# ROUTER MARKERS AT THE SLICES
# The top's recovery stage lists the markers that lie between a top net and a slice's abstract
# alone. Each is checked against real metal: the kit's DRC deck runs on a flat 4 um window of the
# merged GDS around it, and no rule of the marker's layer may fire within 0.5 um of its box.
MARKERS := $(LP)/markers
MARKER_DRC := scripts/marker_drc.py
MARKER_LIST := $(LP)/top/recover_slice_markers.txt
MARKER_GDS := $(LP)/top/bobolink_qu.gds
MARKER_DRC_RUN = python3 $(MARKER_DRC) --markers $(MARKER_LIST) --log $(LP)/top/eco.log --gds $(MARKER_GDS) \
  --def $(LP)/top/route.def --slice-gds $(LP)/slice/qu_slice.gds \
  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --threads 2

.PHONY: lp-marker-drc lp-marker-drc-fault

lp-marker-drc: $(MARKER_DRC) $(MARKER_LIST) $(MARKER_GDS)
	@rm -rf $(MARKERS)/windows $(MARKERS)/reports $(MARKERS)/deck && mkdir -p $(MARKERS)
	@$(MARKER_DRC_RUN) --out $(MARKERS) > $(MARKERS)/marker_drc.log 2>&1; status=$$?; \
	  cat $(MARKERS)/marker_drc.log; exit $$status

# FAULT CASE
# The first M4 marker's window must pass as cropped. In a copy of it the slice's M4 shape that
# faces the top's shape is moved to 20 nm from it, and the check on that copy must fail with an
# M4 spacing rule at the marker, so that a crash or a missing report does not count as a catch.
MARKER_FAULT := $(MARKERS)/fault
MARKER_FAULT_CASE := tests/cases/marker_slice_shape_moved.py
MARKER_FAULT_GAP := 0.020
MARKER_FAULT_NUMBER = $(shell grep -n -m1 ' on Layer M4$$' $(MARKER_LIST) 2>/dev/null | cut -d: -f1)
MARKER_FAULT_CAUGHT = ^marker $(MARKER_FAULT_NUMBER) .*; M4 rules nearby: [^;]*M4\.S\.[0-9]+ \([0-9]+\)[^;]*;.*; FAIL$$

lp-marker-drc-fault: $(MARKER_DRC) $(MARKER_FAULT_CASE) $(MARKER_LIST) $(MARKER_GDS)
	@test -n "$(MARKER_FAULT_NUMBER)" || { echo "lp-marker-drc-fault: no M4 marker in $(MARKER_LIST)"; exit 1; }
	@rm -rf $(MARKER_FAULT) && mkdir -p $(MARKER_FAULT)
	@$(MARKER_DRC_RUN) --only $(MARKER_FAULT_NUMBER) --out $(MARKER_FAULT)/cropped > $(MARKER_FAULT)/cropped.log 2>&1 \
	  || { echo "lp-marker-drc-fault: marker $(MARKER_FAULT_NUMBER) fails as cropped"; tail -3 $(MARKER_FAULT)/cropped.log; exit 1; }
	@grep '^marker [0-9]' $(MARKER_FAULT)/cropped.log | sed 's/^/lp-marker-drc-fault: cropped: /'
	@python3 $(MARKER_FAULT_CASE) $(MARKER_FAULT)/cropped/windows/$(MARKER_FAULT_NUMBER)_u_slice*.gds $(MARKER_LIST) \
	  $(MARKER_FAULT_NUMBER) $(MARKER_FAULT_GAP) $(MARKER_FAULT)/moved.gds > $(MARKER_FAULT)/case.log 2>&1 \
	  || { echo "lp-marker-drc-fault: the case could not be made"; tail -3 $(MARKER_FAULT)/case.log; exit 1; }
	@sed 's/^/lp-marker-drc-fault: /' $(MARKER_FAULT)/case.log
	@if $(MARKER_DRC_RUN) --only $(MARKER_FAULT_NUMBER) --window-gds $(MARKER_FAULT_NUMBER)=$(MARKER_FAULT)/moved.gds \
	  --out $(MARKER_FAULT)/moved > $(MARKER_FAULT)/moved.log 2>&1; then \
	  echo "lp-marker-drc-fault: the moved shape was not caught"; exit 1; fi
	@grep -E '$(MARKER_FAULT_CAUGHT)' $(MARKER_FAULT)/moved.log | sed 's/^/lp-marker-drc-fault: caught: /' | grep . \
	  || { echo "lp-marker-drc-fault: failed for another reason"; tail -3 $(MARKER_FAULT)/moved.log; exit 1; }
