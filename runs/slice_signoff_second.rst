Slice sign-off on the reshaped slice
====================================

The slice was rebuilt at 78.624 x 117.45 um, with all 393 signal pins on M5 three tracks apart over
the whole south edge and an abstract of its real shapes (see ``top_route_first``), and signed off
whole with ``--record``.

Commands::

    make slice-gds slice-views slice-final-timing
    signoff run -j 4 signoff/qu_slice.toml --record --out build/signoff_slice_w

Scripts at ``fe2bed4``, bench at ``20cf8ad``.

Results
-------

The first run of the reshaped slice failed ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: park_valid

Timing repair had rebuilt a gate straight onto the port and dropped its buffer. The nets between the
ports and their buffers are now ``dont_touch`` from the placement stage on, and the second run
passes the check.

==========================  ====================  ==================================
Check                       Result                Figure
==========================  ====================  ==================================
setup, func, SS             pass                  +43.6 ps
hold, func, FF              pass                  +5.1 ps
power                       pass                  18.9 mW (TT)
utilization                                       cell area 4,926.5 um2 of 9,234.4 (53.3%)
ir                          fail (open)           VDD 0.79%, VSS 0.78%, limit 0.5%
gatesim                     fail (open)           ``ring_sensor`` from seed 2
every other check           pass
==========================  ====================  ==================================

The drop peaks at the west SRAM (4.2, 16.9 um), fed from the slice's M6 straps through M5 straps at
a 5.4 um pitch. The SRAM draws the 3 mW of the limits. Denser straps over the SRAMs are the next
step.

The gate-level failure read STATUS bit 1 (a sensor reading has arrived) as 1 just after the ring
reset, from a random start. The bench released the power-on reset after 41 ns, less than one
sensor clock, while the interface requires 100 ns. A sensor-domain toggle that started at 1 was
still set when the ring domain left reset. The bench now holds both resets for 10 ``ring_clk``
cycles, and the RTL is unchanged.

Not checked here: the new bench against this gate-level run (rerun after the bench change), and the
probes from random starts that found three further bench-only faults at seeds 15 and 20 and one
unexplained miss of ``ordering`` at seeds 11 and 13 (listed in the README).
