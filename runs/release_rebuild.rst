Rebuilding releases 1.0 and 1.1 from the checkout
=================================================

Until commit 4de0a07 the 1.1 change stood in place in rtl/, tb/, model/ and
flow/, and release 1.0 was rebuilt only from git history
(``git archive ed12461``). From commit 3665daf the checkout holds the 1.0
sources as they were released, and the 1.1 change is a patch that make
applies to a copy in the build folder (eco/README.rst).

Check of the 1.0 sources
------------------------

``git diff ed12461 -- Makefile tools/tools.mk tools/synth.tcl
tools/layout_hooks.tcl tools/checks.mk tools/verify.mk flow rtl constraints
design.json scripts tb model tests signoff/thornbill_ecc.toml`` on commit
3665daf lists one file only, the rename of
tests/cases/peak_power/uneven_window.log to uneven_window.txt, which no 1.0
stage reads.

Rebuilds
--------

``make release-1.0`` and ``make release-1.1`` ran on commit 3665daf, with the
1.0 build folder taken over from the 1.1 sign-off build and the 1.1 folder
empty. The 1.0 stages were all up to date, since their digests hold the
content of the same inputs. The 1.1 copy's synthesis netlist and the patched
1.0 netlist came out equal to those of the 1.1 sign-off build:

==========================================  ================================================================
File                                        SHA-256, both builds
==========================================  ================================================================
release_1_1/synth.v                         53f667f3cd79bca0eea4a37adc528a9ddbe1af2b2c583a3f71e60be827f48fe8
release_1_1/synth_eco.v                     28b4e843d2a4706405f70366696b6aa63b5a70e1ef439298c291f0b0600103f1
==========================================  ================================================================

and the comparison with the release notes passed for both releases::

    final.gds: OK
    final.v: OK
    release-1.1: the rebuilt GDS and netlist are those of the release notes

The synthesis and layout netlists hold no source paths, so the copy's place
in the build folder does not reach them. ``make release-compare-case`` changes
one digit of the 1.1 GDS hash in a copy of the list, and the comparison then
fails (``final.gds: FAILED``).

Tree exported without history
-----------------------------

``git archive`` of commit 168f8a6 into an empty folder, with the shared
documents beside it and no git repository, then ``make release-1.0
release-1.1 release-1.2`` with an empty build folder outside the tree, took
318 s. Release 1.0's stages ran in full (synth 4.1 s up to final 37.3 s), and
both comparisons passed::

    release-1.0: the rebuilt GDS and netlist are those of the release notes
    release-1.1: the rebuilt GDS and netlist are those of the release notes

Release 1.2 came out equal to the sign-off build's, file for file:

==========  ================================================================
File        SHA-256
==========  ================================================================
final.gds   9d1ce0146c672e5e0450c8168e53373910f71d1ee1afe44c97ec7e196ecc2115
final.v     612e35ee3577a77e44f3315cd788bab6adbc7deaa682c93e9ff9be03e723fb01
final.def   d1c1b8a5cadaa29b4076ca166ca5d174152a6aeb4f0f12fa71df751882cdac7d
==========  ================================================================

The hand-off step writes the commit into its manifest with git, so it runs
only in a clone. The whole sign-off runs of release 1.2
(runs/signoff_release_1_2.rst) rebuild all three releases from an empty
build folder in clean clones as well.

Release 2.0: rebuilds from the declared commits
-----------------------------------------------

From commit d745c45 the checkout holds release 1.2's sources with the patches
applied, and release 2.0 builds in place. ``releases/releases.mk`` rebuilds
each earlier release from the commit on which it was declared: ``git
archive`` of ed12461, 04958cb or 6fdc5e6 into build/release_X_Y/src, that
commit's own make (``final gds`` for 1.0 and 1.1, ``release-1.2`` for 1.2) in
build/release_X_Y/build, and ``sha256sum -c`` of the rebuilt GDS and netlist
against releases/release_X_Y.sha256, which hold the release notes' SHA-256.
Commit 04958cb exports release 1.0 from the history itself, so its make is
given the repository's git folder.

Each rebuild matched its release notes, in empty build folders:

====================  =========================  =========================  ================================
Target                First run (d745c45)        CI run (4a85a45)           Notes
====================  =========================  =========================  ================================
make release-1.0      122 s                      225 s                      beside release-1.2
make release-1.1      203 s                      348 s                      rebuilds 1.0 at 04958cb inside
make release-1.2      252 s                      324 s                      rebuilds 1.0, 1.1 and 1.2 at
                                                                            6fdc5e6 inside
====================  =========================  =========================  ================================

The CI run is ``.ci/run`` from a fresh clone with no HOME, on a machine that
was running two whole sign-off runs beside it. ``make release-compare-case``
sees the comparison fail on a list whose GDS hash has one digit changed, and
``make check-release-pins-case`` sees the pins check fail on a copy of the
committed pins DEF with one pin moved by one unit.

A tree exported without history builds release 2.0 only. ``make release-1.0``
in a ``git archive`` of commit eb438ca, outside any repository, stopped at once
with "release-1.0: FAIL, commit ed12461 is not in this repository; rebuilding
release 1.0 needs the history".
