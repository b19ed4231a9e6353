Rebuilds keyed on content
=========================

Make used to judge every stage by file dates. When the slice's routed-repair
hold margin went from 2 to 10 ps (commit 5138deb), a build folder routed
before that kept its old repair, because ``llc_slice_ECO_HOLD_MARGIN`` is a
make variable and no prerequisite. Dates also misled the other way. A
checkout written after a build makes every stage look stale, and the build
folder used below, copied from a build of 75da34e, was older than this
worktree's checkout of the same commit by less than a minute, which was
enough to redo both levels from synthesis.

Since commit bc29bd7 (synthesis since f1d5519) each stage names a key file,
``build/LEVEL/keys/STAGE.key``, in place of its scripts, constraints and
settings. The key holds the value of each setting and the SHA-256 digest of
each file. Make compares all keys with their inputs once per call (about
0.02 s), and a key whose text differs gets a rule that rewrites it, so the
stages after it are redone and ``make -n`` shows the rewrite without making
it. A touch changes no key. A missing key is written with the date of the
epoch, which takes the results already in the folder as made from the
current inputs.

.. list-table:: Keys of each level
   :header-rows: 1

   * - Key
     - Stage
     - Files and settings
   * - ``synth``
     - synthesis
     - synthesis script, level's constraints, level's RTL
   * - ``place``
     - netlist copy, floorplan to placement
     - level's scripts and ``config.mk``, as before
   * - ``constraints``
     - constraints copy and final copies
     - level's constraints
   * - ``route``
     - clock tree, routing, fill, GDS
     - clock tree and routing scripts, and ``route_rules.tcl`` on the slice
   * - ``extract``
     - extraction of the routed layout
     - ``extract.tcl``
   * - ``repair``
     - both rounds of routed repair
     - ``eco.tcl``, ``ECO_SLEW_MARGIN``, ``ECO_SETUP_MARGIN``,
       ``LEVEL_ECO_HOLD_MARGIN``
   * - ``repair_report``
     - report, GDS and extraction after each round
     - ``extract.tcl``, ``eco_report.tcl``
   * - ``views``
     - bank's timing views
     - ``views.tcl``
   * - ``abstract``
     - bank's LEF
     - ``abstract_pins.py``, ``abstract_closed_cuts``
   * - others
     - placed reports and checks, placed netlist, global route, pictures,
       bank feed points
     - the script of each

The thread counts (``FLOW_THREADS``, ``SYNTH_THREADS``) are in no key, so a
run at another thread count is taken to give the same results. The stock
flow's own make would redo the floorplan when a script such as
``floorplan.tcl`` is newer than its database, so each level's scripts are
now passed to it with ``-o``.

Demonstration
-------------

The build folder ``/var/cache/keys_build`` is a ``cp -a`` copy (dates kept) of
both levels built from 75da34e with ``make final-llc_slice views-llc_bank``.
Every line below is a dry run on cf22a43 in that folder, with no key files at
first (lines of ``stage-keys-force`` and of the goal left out)::

   $ make -n final-llc_slice views-llc_bank
   make: Nothing to be done for 'final-llc_slice'.
   make: Nothing to be done for 'views-llc_bank'.
   $ git ls-files -z | xargs -0 touch
   $ make -n final-llc_slice views-llc_bank
   make: Nothing to be done for 'final-llc_slice'.
   make: Nothing to be done for 'views-llc_bank'.
   $ make -n final-llc_slice llc_slice_ECO_HOLD_MARGIN=12 --debug=b | grep -e "Must remake" -e "^{"
           Must remake target 'build/llc_slice/keys/repair.key'.
   { printf '%s\n' 'ECO_SLEW_MARGIN=10' 'ECO_SETUP_MARGIN=5' 'llc_slice_ECO_HOLD_MARGIN=12'; sha256sum flow/common/eco.tcl; } > build/llc_slice/keys/repair.key
          Must remake target 'build/llc_slice/eco/round1/6_1_fill.odb'.
         Must remake target 'build/llc_slice/eco/round1/6_final.def'.
        Must remake target 'build/llc_slice/eco/round1/final.spef'.
       Must remake target 'build/llc_slice/eco/round2/6_1_fill.odb'.
      Must remake target 'build/llc_slice/eco/round2/6_final.def'.
     Must remake target 'build/llc_slice/eco/round2/final.spef'.
    Must remake target 'build/llc_slice/final/llc_slice.def'.

The same margin set to 12 in ``flow/flow.mk`` gave the same eight targets,
and after ``git checkout flow/flow.mk`` the dry run had nothing to do again,
with the key still holding 10. The makefiles of 75da34e, run in a copy of the
worktree over the same folder, show the fault and its converse.

.. list-table:: Targets that ``make -n final-llc_slice`` would remake
   :header-rows: 1

   * - Change
     - Makefiles of 75da34e
     - Keyed makefiles
   * - none, checkout newer than the bank's synthesis
     - 31, from the bank's synthesis on
     - none
   * - every tracked file touched
     - 32, from the bank's synthesis on
     - none
   * - ``llc_slice_ECO_HOLD_MARGIN=12``, sources older than the results
     - none (the fault)
     - slice repair key, both rounds, final copy
   * - comment added to ``flow/llc_slice/route_rules.tcl``
     - not run
     - slice routing, extraction, both rounds, final copy
   * - comment added to ``flow/llc_slice/pins.tcl``
     - not run
     - slice from the netlist copy on
   * - comment added to ``rtl/llc_slice.sv``
     - not run
     - slice from synthesis on, bank untouched

Each key stops make when it can't be written. With ``eco.tcl`` moved away,
make stopped with ``key of llc_bank repair: no file flow/common/eco.tcl``,
and with a ``sha256sum`` that fails first in ``PATH``, with ``key of
llc_bank/keys/synth not written``. In a small makefile built on the same
include, real runs rebuilt on a changed setting or file content and not on a
touch, and a dry run with another value left the key as it was.

Not covered or not run
----------------------

No flow stage was run for this record, and neither was ``make ci``. Its dry
run from an empty build folder gives the same commands as before apart from
the added ``-o`` options. Netlists, views, layouts and the bank's GDS that a
stage makes still count by date, so a stage that writes an identical file
still redoes the stages after it. The tool versions, the platform files, the
recipes' own text and flow variables given on the command line that no key
names (``PLACE_DENSITY=...``, say) are in no key. A change to ``config.mk`` or
the constraints restarts the level from the floorplan, as before. The bench,
the power trace bench and the gate-level simulations still build by date.
A build folder whose results predate a change that the keys did not see is
taken as it stands, so its stale stages must be deleted by hand.
