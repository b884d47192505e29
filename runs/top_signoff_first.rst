Top sign-off, first whole run
=============================

The first whole sign-off of ``bobolink_qu`` ran on the routed top of ``b721679`` (slices of
``fe2bed4``), with ``--record``.

Commands::

    make top-extract top-gds top-views top-final-timing flat-timing
    signoff run -j 4 signoff/bobolink_qu.toml --record --out build/signoff_top_w

Results
-------

Setup and hold met in both modes at SS and FF on the extracted parasitics (the project's own final
timing: +35.7 ps setup at SS, +6.9 ps hold at FF), and the layout checks passed: placement, macros,
grid, routing, LVS (traced, the kit has no LVS deck), parasitics, corners, power and IR drop. The
bench, coverage and gate-level runs passed.

================  =======  =============================================
Drop, static, SS  Limit    Result
================  =======  =============================================
VDD               2.0%     0.78% (4.9 mV)
VSS               2.0%     1.39% (8.7 mV)
VDDA              2.0%     0.12% (0.7 mV)
================  =======  =============================================

The drop rests on the assumed bump map of the integration notes and on the SRAM's 3 mW of the
limits, so it is an estimate.

Four checks failed, each on a fault of ours:

``structure``, ``equiv`` and ``rtl``::

    fail loop: 2 combinational loops ...: (load_slew27998, ..., scan_out_gate_2), (..., scan_out_gate_3)
    fail drivers: 2 nets with drivers that can fight ...: scan_out[2], scan_out[3]

  The scan-out gate of a slice chain took the port's old net as its input, and that net kept the
  port's name. The written netlist and DEF then read it as the port itself. The stitch stage now
  renames such a net.

``structure``::

    fail constant_output: 48 constant outputs ...: net_out_flit[10], net_out_flit[11], ...

  These are the unused fields of the event and answer flits, which the interface fixes at 0. They
  are listed under ``[[allow]]`` with that reason.

``crossings``::

    fail unlisted/func: 4409 crossings with no [[crossing]] entry

  The configuration had no entries. They now name the synchronized toggles and ready flags, the
  held words that those toggles qualify, the two resets into their synchronizers, the resets'
  asynchronous assertion (scheme ``other``, taken on its reason) and the scan inputs (``static``).

``electrical``::

    fail port_buffers: 541 ports meet logic with no buffer or pad between: core0_req_data[0], ...

  The top's placement stage inserted no port buffers. It now does, and keeps the nets between the
  ports and their buffers untouched, as the slice does.

The remaining failures were pending rows with nothing left under them.

Partial runs on the fixed layout
--------------------------------

``signoff run --only structure,crossings,equiv,rtl,electrical,slack,routing,placement,clocks`` on
the layout of ``9d52b81`` passed structure, crossings, equivalence, RTL, placement, routing and
clocks, and showed two new misses::

    fail slew/func/SS: 12 pins over; worst rebuffer106/A 0.6847 ns (at most 0.32)
    fail hold/scan_shift/FF: -1.8e-05 ns (at least 0), scan_in[0] to u_slice0/scan_in[0]

Keeping the port nets untouched had also kept ``repair_design`` from buffering the scan inputs,
which run to the slices' pins. They are left to it now, and ``--only electrical,slack,structure``
on the layout of ``825d29e`` passes all three (final timing there: +19.7 ps setup at SS, +7.5 ps
hold at FF). A whole run of that layout has not been made.
