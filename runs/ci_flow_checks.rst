CI checks on constraints, macros and supplies
=============================================

Until now the CI flow passed with a constraint that matched nothing, with an unconstrained
endpoint, with a misplaced SRAM and with an open supply pin: the SDC reader and synthesis only
warn of unmatched names, and no stage looked at the macros or the supply pins after placing
them. Each of these now stops the stage that meets it, and every fault has a case under
``tests/cases`` that CI runs with ``make ci-flow-faults``.

RTL: ``51ce8fa`` with uncommitted RTL changes.

Commands::

    make ci-flow BUILD=build/pd3/ci2
    make -j 4 ci-flow-faults BUILD=build/pd3/ci

Checks
------

The checks are procedures in ``flow/common/checks.tcl``, called by the stages below.

==========================  ===============================================  ==========================
Check                       Stages                                           Fails on
==========================  ===============================================  ==========================
unmatched constraint        synthesis and every layout stage, both levels    a warning of the reader
unconstrained endpoint      slice global placement, after the stitch         any ``check_setup`` line
macro placement             slice floorplan and global place, top macros     a misplaced macro
supply pins                 each ``global_connect`` of slice and top         a pin off its kind of net
==========================  ===============================================  ==========================

A misplaced macro lies outside the core, off the grid, on another macro, or is turned by 90
degrees. The SRAMs must sit on whole rows in the slice (0.27 um steps), and the slices and
the sensor on the 0.144 um track step at the top. At 1,000 units a micron and a 1 nm
manufacturing grid every database coordinate is on that grid, so the step check is the one
that can fail.

Faults
------

``make -j 4 ci-flow-faults`` took 12 s once the slice grid stage existed. Each case must fail,
and its log must name the fault::

    synthesis: caught: Warning: [SDC-002] tests/cases/qu_slice_unmatched.sdc:3: get_ports: nothing is named scan_enable
    sdc-unmatched: caught: Error: global_place.tcl, 4 constraints: tests/cases/qu_slice_unmatched.sdc: 1 objects match nothing
    sdc-unconstrained: caught: Error: global_place.tcl, 15 constraints: check_setup is not clean
    macro-outside: caught: macros: u_store.gen_macro\[1\].u_sram.u_macro lies outside the core
    macro-off-grid: caught: macros: u_store.gen_macro\[1\].u_sram.u_macro is off the placement grid
    macro-overlap: caught: macros: u_store.gen_macro\[0\].u_sram.u_macro overlaps u_store.gen_macro\[1\].u_sram.u_macro
    macro-rotated: caught: macros: u_store.gen_macro\[1\].u_sram.u_macro is turned to R90
    supply-open: caught: Error: global_place.tcl, 19 supply: 1 supply pins are not connected

=========================  ==========================  ===================================
Case                       Before                      After
=========================  ==========================  ===================================
misspelled port            two warnings, run passes    synthesis and layout stage fail
output without delay       run passes                  global placement fails
SRAM off the die           run passes                  global placement fails
SRAM 0.1 um off its row    run passes                  global placement fails
SRAMs overlapping          run passes                  global placement fails
SRAM turned R90            run passes                  global placement fails
ground rule lost           run passes                  global placement fails
=========================  ==========================  ===================================

``make ci-flow`` still passes from an empty build folder in 28 s, with these lines in the
stage logs::

    macros: 2 placed legally
    constraints: check_setup clean
    supply: every supply pin connected

Not checked
-----------

The top's placement does not run ``check_setup`` yet. On the placed top it reports two
unconstrained endpoints, the first stages of ``u_ring_client.u_core_reset_sync`` and
``u_ring_client.u_ring_reset_sync``, whose D pins the reset ports reach with no input delay.
The 1 ns reset bound of the top constraints does reach the reset pins of the synchronizers.
The top's macro and supply checks ran on its floorplan and grid stages only.
