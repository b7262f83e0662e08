signoff-14: the SRAM inputs judged for antennas
===============================================

The sign-off configuration named no LEF for the SRAM, so the sign-off read
the kit's, whose input pins carry no gate area. The antenna check then saw
no gate on the nets into the eight macros and could not judge them. The
flow has always repaired those nets against a run-time copy of the LEF
that gives each SRAM input 0.06 µm² of gate area. The configuration now
names that copy under ``[[macro]]``.

``signoff run signoff/barrow_acq.toml -j 8 --out build/signoff14`` on the
layout of run final-10 (release 1.1, commit 20d1468), with the
configuration of the commit that adds the LEF, 20 minutes on 8 cores:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 67 s
   PASS  macros       7 of 7 items passed, 238 s
   PASS  routing      6 of 6 items passed, 297 s
   PASS  lvs          10 of 10 items passed, 557 s
   PASS  drc          3 of 3 items passed, 884 s
   SIGNOFF PASS barrow_acq: 31 passed; not applicable: frozen, rebuilt, levels

The layout export and the macro check read the copy. Every figure equals
signoff-12's, and the ``record`` check passed its 16 items against the
release's row in ``runs/signoff.csv``, which this run did not write. The
nets into the SRAMs therefore meet the antenna rules with the gate area
that the flow assumed. An antenna-only run with the copy (46 s) passed on
the same layout first. The mutant check caught 28 of 30 and 19 of 20 in
control, with the three survivors of ``runs/mutants-1.rst``.

The block is still not signed off while global route leaves edges over
capacity (``signoff/pending``).
