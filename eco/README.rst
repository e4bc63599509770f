ECOs
====

Release 1.0 is the design that the ``Makefile`` builds from ``rtl/``, ``tb/``, ``model/``,
``constraints/``, ``flow/``, ``scripts/`` and ``tools/``. Those files stay as they were released
(commit ed12461), so ``make -f Makefile final gds`` rebuilds the 1.0 database from the checkout. Each
later release is an ECO on the layout of the release before it, and has a folder of its own here.

=======  ======================================  ===============================================
Release  Change                                  Kind of ECO
=======  ======================================  ===============================================
1.1      Page refresh threshold                  Functional: cones patched in, new cells placed
                                                 and routed, 47 spare groups added
1.2      Failed rows ask for a refresh           Metal only: spare cells rewired, no cell added,
                                                 removed, moved or resized
=======  ======================================  ===============================================

Each folder holds:

- ``design.patch``, the change to the RTL, the benches, the model, the test cases and the project's
  own check scripts, against the release before. Changes to the make targets of the checks are in
  ``tools/eco_1_1.patch``, since those files name the tools.
- ``steps.mk``, the ECO's steps, which ``GNUmakefile`` includes.
- The layout scripts of the steps.
- ``thornbill_ecc.toml``, the release's sign-off configuration. It includes the locked limits
  unchanged, has a ``[frozen]`` table whose start is the previous release's layout as make rebuilds
  it, and holds the release's own goals.

How make builds a release
-------------------------

GNU make reads ``GNUmakefile`` ahead of the ``Makefile``. For release 1.0 it runs
``make -f Makefile final gds`` in the checkout, with ``build/release_1_0/`` as the build folder. For
a later release it copies the sources into ``build/release_X_Y/src/``, from the checkout for 1.1 and
from the 1.1 copy for 1.2, and applies the patches in release order. The copy's synthesis, bench,
bad cases, flow through placement and equivalence are the 1.0 ``Makefile``'s own targets, run in the
copy on the release's build folder. The ECO's final database is passed to those runs as old
(``make -o``), so the 1.0 stages never remake it. ``build/release_X_Y/design.json`` names the copy's
RTL, bench and model for sign-off.

``make release-1.0`` and ``make release-1.1`` rebuild those releases and compare their GDS and
netlist with the SHA-256 of the release notes (``release_1_0.sha256`` and ``release_1_1.sha256``
here), and ``make release-compare-case`` sees the comparison fail on a list with one digit changed.
``make signoff`` signs off the newest release, and rebuilds the older ones on the way.

Note that ``tests/cases/peak_power/uneven_window.txt`` is named as release 1.1 renamed it, so the
1.0 check target ``peak-power-case`` runs only in a 1.1 or later copy.
