First clock tree of the slice
=============================

The placed slice was given its clock tree, then setup and hold repair with 10 ps of hold in
hand, and detailed placement. The netlist is that of the RTL at 64 waiter entries as it stood
when the stage ran (14,720 cells at synthesis).

Commands::

    make slice-cts slice-timing

The tree is built with BUFx12 at the root and BUFx4 to BUFx12 below, and its wires are
estimated on M5. It reaches 6,744 sinks, the 64 clock gates and the four SRAM clock pins among
them, with a latency of 284.5 to 308.5 ps, 24.0 ps of skew and at most 44.9 ps of slew at a
register.

Failing paths
-------------

Setup now misses by 12 ps, on the 64 clock-gate enables of the waiter table and on nothing
else. From the func-mode report at SS::

    Startpoint: park_valid (input port clocked by clk)
    Endpoint: u_waiters.gen_entry[37].u_gate.u_cell (rising clock gating-check end-point)
      ... input external delay 693.0, at the mean latency of about 313 ps
      ... u_waiters.gen_entry[37].u_gate.u_cell/CLK at about 135 ps
      -71.1   library setup time
      -12.1   slack (VIOLATED)

Cause: ``qu_waiter_table`` enables the clock gate of the free entry straight from the slice
input ``park_valid`` (``allocate = park_valid ? free_first : '0``). The port budget gives the
outside 65% of the cycle, counted from the mean arrival at the registers, but a clock gate sits
about 180 ps earlier in the tree than the registers behind it, and its enable needs 71 ps of
setup. That leaves under 100 ps for the input buffer, the AND with the free-entry vector and
its fan-out to 64 gates.

Fix, for the RTL: capture ``park_valid`` and the park word in registers at the slice input, and
enable the gate from the registered request, so that the slice input feeds a register with at
most a gate before it. The park path then takes a cycle more, which the same-cycle wake compare
has to follow. The flow was left as it is.

Results
-------

=============================  ==============  ==============
Figure (func, SS)              Placed          Clock tree
=============================  ==============  ==============
Setup WNS                      +74.5 ps        -12.1 ps
Setup TNS                      0               -177.8 ps
Hold WNS                       +26.9 ps ideal  +6.9 ps
Hold buffers                   0               316
Design area                    4,177 um2       4,338 um2 (56%)
SLVT share                     2.8%            2.6%
=============================  ==============  ==============

The placed column is from the layout mode of the same netlist. The miss is within the 5% of
the period (53 ps) that placement may leave.

Not checked
-----------

Nothing is routed or extracted. Hold came out 3 ps under the 10 ps aimed at once read in func
mode, since the repair ran with the scan enable free. In shift mode the registers behind
clock gates are not timed, because the timer passes no edge through a gate whose test enable
is held high.
