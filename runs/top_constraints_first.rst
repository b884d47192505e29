First constraints of the top
============================

The first synthesis of ``bobolink_qu`` missed the clock by almost 4 ns, on a path that is not
a real one. By the synthesis estimate, ``clk`` was missed by 3,873 ps and ``sensor_clk`` by
4,118 ps, and the latest path ran from ``ring_rst_n`` to
``u_ring_client.u_ring_reset_sync.stage1_q``. The log lines are kept under ``tools/logs``.

Cause
-----

The constraints gave ``ring_rst_n`` the ring ports' 5 ns input delay. Its paths into the core
and sensor domains fell under the 1 ns bound of the clock crossings, which counts from the
launching edge, so each started 4 ns late. The same held for ``rst_n`` into the ring domain.
Both resets reach only reset synchronizers, and the asynchronous clear of those passes on to
every register of the domain.

Fix
---

- ``rst_n`` and ``ring_rst_n`` are asynchronous inputs with no input delay. A
  ``set_max_delay`` of 1 ns from each port, with ``set_false_path -hold``, bounds every
  path from them.
- The layout mode holds ``test_mode`` low, because the reset bypass and the sensor clock mux
  otherwise open paths that no mode has.
- A first early check with a scratch configuration then failed in ``scan_shift``: the
  sensor's clock pin had no clock. The sensor clock is now created in shift too, at the
  shift period, and both resets are held released by case analysis while the chains shift.

Results
-------

=========================================  ==============  ==============
Figure                                     Before          After
=========================================  ==============  ==============
Estimated miss at synthesis                3,873 ps        56 ps
Cells                                      68,805          65,332
Early check (scratch config): sdc          not run         23 of 23
Early check (scratch config): constrained  1 failure       19 of 19
Early check (scratch config): exceptions   not run         3 of 3
=========================================  ==============  ==============

Commands::

    make synth-top
    signoff run SCRATCH.toml -j 4 --early build/synth/bobolink_qu/bobolink_qu.v

The scratch configuration included the locked limits, both modes on
``constraints/bobolink_qu.sdc``, the sensor views and the placed slice's views. It is not in
the repository; the project's own configuration replaces it.

The 1 ns bound from ``rst_n`` also covers the assertion through the clear of the reset
synchronizer into about 4,200 registers of the top. The top's layout has to meet it.

Not checked
-----------

Only the early checks ran. Nothing was placed at the top here, and no crossing was judged.
