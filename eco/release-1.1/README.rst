Release 1.1 ECO
===============

The metal-only ECO of release 1.1 on the release 1.0.1 layout, kept as it was. The mainline neither
includes nor runs these files: they work only in the tree of commit 50c4394 (tag v1.1), where they
sit at the paths of this folder (``decision_ties.patch`` as ``eco/decision_ties.patch``) and
``make eco-signoff`` and ``make eco-handoff`` run them (README of that commit, Status).

================================  ===========================================================
File                              Part
================================  ===========================================================
``decision_ties.patch``           The RTL, model and testbench change applied to a copy
``flow/eco.mk``                   The ECO's targets
``flow/eco_edit.tcl``             Netlist edits on the released database
``flow/eco_route.tcl``            Incremental routing of the edited nets
``flow/eco_merge.tcl``            The design with the rerouted nets spliced in
``scripts/eco_diff.py``           Pin edits from the patched netlist against the layout
``scripts/eco_splice.py``         Splices the rerouted nets into a DEF
``scripts/eco_design.py``         The design description of the patched copy
``signoff/spey_dpc_eco.toml``     The ECO's sign-off configuration
================================  ===========================================================
