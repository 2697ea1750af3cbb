.. ============================================================================
.. 08_release.rst : release run of version 1.0
.. ============================================================================

======================================
Run 08: release run of version 1.0
======================================

The sign-off command was run with ``--release`` on run 07's final database
and checkout, after the open list had been brought up to date and the
hand-off models of run 07 committed (commit 7f1a110, flow unchanged from
25e30e6)::

    signoff run signoff/sandpiper_vws.toml -j 8 --release --out build/signoff/release

Its last line was::

    SIGNOFF FAIL sandpiper_vws (not signed off): 26 passed; failed: gatesim, slack, electrical; not applicable: lock, frozen, antenna, levels, faults

The three failures are the open items of signoff/pending, which the release
bars do not accept: hold at FF by at most 1.5 ps on three endpoints, slew on
40 to 64 pins, and the command's gate-level capture run (a 'tool:' row whose
stand-in passes). The lock check reads not applicable here because the
checkout was a clone outside the project tree, and it compares the lock only
where the lock's folder lies beside the project. Every other check passed,
among them drc, clocks, rtl, rebuilt (13 of 13) and mutants.

Version 1.0 is therefore released as not signed off (doc/release_notes.rst).
