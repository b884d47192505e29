Release run of release 2.0
==========================

``make signoff`` from a clean checkout rebuilt every level of every release (release 1.0's slice and
top, release 1.1's ECO top, the speed grade's slice and top), ran the project's own checks of each,
compared the released DEFs with their digests, and signed off all five configurations with the
release bars, each slice before its top.

Run
---

- A clean clone of ``6eb57d9`` with an empty build folder ran ``make -j3 signoff-inputs`` in 29.6
  minutes (01:56 to 02:26), beside a CI run and the grade top's first sign-off.
- The checkout was then fast-forwarded to ``839be32`` (the order of the tops in the sign-off
  recipe) and, before any top was signed off, to ``5805876``, which adds the grade top's first
  record to ``runs/signoff.csv``, the time-out record and a comment of the shared top
  configuration. No build input changed: ``make -j3 signoff SIGNOFF_FLAGS="-j 6 --release"`` from
  02:35 found every layout stage current (no stage ran again), ran the checks again and signed off.
- The slices were signed off side by side (to 03:11 and 03:13), then release 1.0's top and the
  ECO top side by side (to 04:24 and 04:41), then the grade's top alone
  (04:41 to 06:02).

Every lock check reads N/A, because the clone has no locked copy beside it. ``signoff lock`` passes
in the project's own checkout.

Verdicts
--------

=====================  ============================================================
Configuration          Verdict with the release bars
=====================  ============================================================
``qu_slice``           SIGNOFF PASS, 29 passed
``qu_slice_1000``      SIGNOFF PASS, 29 passed
``bobolink_qu``        SIGNOFF PASS, 30 passed
``bobolink_qu_eco1``   SIGNOFF PASS, 31 passed
``bobolink_qu_1000``   SIGNOFF PASS, 30 passed (record 18 of 18 within 2% of the first run)
=====================  ============================================================

Releases 1.0 and 1.1 rebuilt
----------------------------

``make release-digests`` passed and its fault case failed as it must::

    slice/9_route.def: OK
    top/route.def: OK
    eco1/route.def: OK
    release digests: caught: eco1/route.def: FAILED

The grade's routed DEFs are equal to those of the build that its first records came from:

=========================  ====================================================================
File                       sha256
=========================  ====================================================================
``slice/9_route.def``      ``770a6b4c8c9b25dda0cc4b91fe626b57be8cbe3b38a228dfa55fc99e3bea7770``
``top/route.def``          ``d2f865af5cfb52298a15590825480ba76836ff10aca25f6a913f23a6477e7c88``
``eco1/route.def``         ``f3be5e9dbe95661a0f9a6e5bd51c46cd4727f84e143dfbc66fb318feaa43eeff``
``g1000/slice/9_route.def`` ``7156e23e0b97ce65df97e18d9329d7b1cc225716bc5daef165884b59b828843e``
``g1000/top/route.def``    ``069125bd0573f05c348bed61def4f2e70547f9912d8b14e2559f9f888a82f035``
=========================  ====================================================================

Project checks
--------------

Each passed, in the release run's inputs and again ahead of the sign-offs: floorplan, keep-out,
SLVT share, pins and chains on every placed and routed level (with the bad floorplan, the all-SLVT
slice and the inverted scan enable failing), scan shift through every chain (20 chains over 16,122
shifts at each top, 2 over 12,549 at each slice), the four-state reset runs, flat timing of both
tops in both modes at SS and FF (with the tightened clock failing), the bump feed points of both
grids, the ECO's frozen list, and the release digests. Flat timing of the grade: worst setup +8.2 ps
(func, SS) and worst hold +8.6 ps (func, FF).

Check times
-----------

Seconds from the start of each sign-off to the end of each check, from its report. The timing
audit of a top is shared by clocks, sdc, constrained and exceptions.

==============  ==================  ==================  ==================  ==================  ==================
Check           qu_slice            qu_slice_1000       bobolink_qu         bobolink_qu_eco1    bobolink_qu_1000  
==============  ==================  ==================  ==================  ==================  ==================
lock            n/a                 n/a                 n/a                 n/a                 n/a               
design          pass, 62 s          pass, 63 s          pass, 52 s          pass, 71 s          pass, 105 s       
bench           pass, 621 s         pass, 515 s         pass, 410 s         pass, 639 s         pass, 440 s       
coverage        pass, 703 s         pass, 752 s         pass, 785 s         pass, 781 s         pass, 503 s       
mutants         pass, 914 s         pass, 1015 s        pass, 3407 s        pass, 3503 s        pass, 3666 s      
gatesim         pass, 805 s         pass, 950 s         pass, 1502 s        pass, 1722 s        pass, 2038 s      
size            pass, 30 s          pass, 31 s          pass, 34 s          pass, 58 s          pass, 44 s        
equiv           pass, 115 s         pass, 193 s         pass, 153 s         pass, 305 s         pass, 119 s       
rtl             pass, 643 s         pass, 382 s         pass, 411 s         pass, 434 s         pass, 1090 s      
structure       pass, 34 s          pass, 34 s          pass, 41 s          pass, 70 s          pass, 51 s        
crossings       pass, 665 s         pass, 156 s         pass, 320 s         pass, 558 s         pass, 314 s       
frozen          n/a                 n/a                 n/a                 pass, 216 s         n/a               
placement       pass, 11 s          pass, 12 s          pass, 35 s          pass, 56 s          pass, 41 s        
macros          pass, 306 s         pass, 348 s         pass, 784 s         pass, 485 s         pass, 857 s       
grid            pass, 17 s          pass, 15 s          pass, 154 s         pass, 326 s         pass, 96 s        
routing         pass, 264 s         pass, 255 s         pass, 1210 s        pass, 975 s         pass, 1147 s      
antenna         n/a                 n/a                 n/a                 n/a                 n/a               
power           pass, 790 s         pass, 864 s         pass, 965 s         pass, 1141 s        pass, 1395 s      
ir              pass, 868 s         pass, 937 s         pass, 1418 s        pass, 1400 s        pass, 1794 s      
drc             pass, 816 s         pass, 809 s         pass, 3703 s        pass, 3844 s        pass, 3990 s      
lvs             pass, 103 s         pass, 108 s         pass, 484 s         pass, 617 s         pass, 564 s       
corners         pass, 382 s         pass, 204 s         pass, 456 s         pass, 666 s         pass, 445 s       
parasitics      pass, 381 s         pass, 203 s         pass, 454 s         pass, 663 s         pass, 422 s       
slack           pass, 383 s         pass, 204 s         pass, 457 s         pass, 666 s         pass, 437 s       
clocks          pass, 568 s         pass, 451 s         pass, 4117 s        pass, 4359 s        pass, 3652 s      
electrical      pass, 382 s         pass, 203 s         pass, 453 s         pass, 663 s         pass, 428 s       
sdc             pass, 568 s         pass, 451 s         pass, 4118 s        pass, 4360 s        pass, 3653 s      
constrained     pass, 567 s         pass, 450 s         pass, 4117 s        pass, 4358 s        pass, 3651 s      
exceptions      pass, 567 s         pass, 450 s         pass, 4117 s        pass, 4359 s        pass, 3651 s      
rebuilt         n/a                 n/a                 n/a                 n/a                 n/a               
levels          n/a                 n/a                 pass, 0 s           pass, 0 s           pass, 0 s         
goals           pass, 0 s           pass, 0 s           pass, 0 s           pass, 0 s           pass, 0 s         
faults          pass, 127 s         pass, 143 s         pass, 162 s         pass, 934 s         pass, 855 s       
record          pass, 0 s           pass, 0 s           pass, 0 s           pass, 0 s           pass, 0 s         
==============  ==================  ==================  ==================  ==================  ==================


The tops' audits ended 4,118 s (69 minutes) into the sign-off of ``bobolink_qu``, 4,360 s (73
minutes) into that of ``bobolink_qu_eco1`` and 3,653 s (61 minutes) into that of
``bobolink_qu_1000``, against the 180 minutes that ``patience = 3`` gives, so the longest leaves
2.5 times its time.
