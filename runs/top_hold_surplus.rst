Surplus hold buffers on the top's inputs
========================================

The top's worst setup at sign-off was on its inputs: ``net_in_flit[61]`` at +20.5 ps, then
``net_out_credit`` and the cores' ``rsp_ready`` (run record ``signoff_clean``). Each of these paths
carried a chain of hold buffers (nine on ``net_in_flit[61]``, from the clock tree, global route
and their repair rounds), yet the sign-off's hold slack on the same inputs at FF was 42 to 55 ps::

    u_net_ingress.in_flit[30]$_DFF_P_/D    482.45  524.48   42.03 (MET)     FF, hold
    u_notifier.credits[1]$_SDFFE_PP0P_/D   477.91  523.63   45.72 (MET)     FF, hold

The buffers went in before routing, on estimated clock arrivals, and on the extracted top the
inputs no longer needed all of them. A BUFx2 costs about 28 ps at SS and 11.5 ps at FF, so each
surplus one gives back more than twice its hold in setup. The hold ECO stage on the routed top
(``flow/top/eco.tcl``) now takes surplus buffers off before its hold repair. We tried three forms.

First form, at ``4cc1fe0``
--------------------------

Along each input's worst hold path at FF, chained hold buffers came off, nearest the register
first, while the path kept 25 ps by the cell delays that it reported. 750 buffers came off,
``net_in_flit`` gained about 30 ps of setup, and the whole sign-off of the top passed, but its
worst setup fell to +19.9 ps on ``net_out_credit``: that input branches after its first buffer,
and its worst hold path runs down the other branch, so the branch that limits setup kept all nine
buffers.

Second form, not committed
--------------------------

Each hold buffer anywhere between an input and the registers that it reaches was judged by the
worst hold path through it, after those nearer the registers had gone. 1,175 buffers came off and
the flow's own setup at SS rose to +31.5 ps, but its hold in scan_shift fell to -39.1 ps at FF and
-62.2 ps at SS::

    -62.2 Startpoint: u_ring_client.sensor_cfg[4]$_DFFE_PP_ Endpoint: u_sensor_if.cfg_trim[1]$_DFFE_PP_

The walk went through logic into paths that the functional mode times as a crossing and shift
times within one clock, since shift clocks the sensor domain from ``ring_clk``. The ECO loads the
functional mode alone, so it cannot judge such paths.

Third form, at ``a5edd67``
--------------------------

Candidates are the hold buffers in the chains of buffers between a functional input and its first
logic cell, so that every path through one starts at that input. An input's hold budget is the
same in both modes (minimum input delay 0 at the clock's mean arrival), so the functional mode
judges them. Test inputs keep their buffers. Each candidate is judged by the worst hold path through
it, nearest the logic first, and comes off if 25 ps remain without its delay. 131 of 839
candidates came off.

Results
-------

Whole sign-off of the top with ``--record`` on each committed form, from a build of that commit
(``signoff run -j 6 signoff/bobolink_qu.toml --record``), beside the run of ``signoff_clean``:

==============================  ===============  ===============  ===============
Top                             ``bbafd0c``      ``4cc1fe0``      ``a5edd67``
==============================  ===============  ===============  ===============
hold buffers taken off          0                750              131
cells placed                    97,426           96,676           97,295
setup, func, SS (sign-off)      +20.5 ps         +19.9 ps         +32.3 ps
worst setup path                net_in_flit      net_out_credit   core2_rsp_ready
hold, FF (sign-off)             +12.3 ps         +12.5 ps         +12.5 ps
setup, func, SS (own final)     +17.1 ps         +21.2 ps         +28.5 ps
hold, FF (own final)            +10.5 ps         +10.5 ps         +10.5 ps
flat timing setup, func, SS     +24.1 ps         +24.4 ps         +31.5 ps
flat timing hold, shift, FF     +4.6 ps          +4.6 ps          +4.6 ps
verdict                         SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
==============================  ===============  ===============  ===============

The inputs' hold at FF on the flow's own timing kept at least 19.2 ps after the third form (the
cores' ``req_data`` inputs, which lost no buffer). The worst setup is now on the cores'
``rsp_ready`` inputs and ``u_port3.credits_owed``, within a few picoseconds of the worst paths
between registers (+30.0 ps on the flow's own timing). The slice is unchanged.

The third form stands. Its whole run, whose figures ``runs/signoff.csv`` now holds for the top::

    SIGNOFF PASS bobolink_qu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    VDD.log   Worstcase IR drop: 4.72e-03 V   Percentage drop  : 0.75 %
    VSS.log   Worstcase IR drop: 8.69e-03 V   Percentage drop  : 1.38 %
    VDDA.log  Worstcase IR drop: 7.31e-04 V   Percentage drop  : 0.12 %

Power at the TT workload is 20.9 mW, mutants and coverage are unchanged (28 of 30, 100% and 98.7%),
and the SLVT share of the routed top is 7.0% (``make top-check-route``). The first form's run
passed too, and was replaced, since it left the worst setup where it was.
