.. ===========================================================================
.. handoff.rst: hand-off views of both levels and their checks
.. ===========================================================================

============================
Kohuhu-RSE Hand-off Views
============================

Kohuhu-RSE is handed off as the hardened top level ``kohuhu_rse`` and the
hardened partition ``rse_partition`` that it places six times, each as a set of
views, at two speed grades: 1.05 GHz and 1.10 GHz. From release 1.4 the top's
views come from the top's own database, built from RTL that contains the
MIN_VOTES register (*Kohuhu-RSE Specification*, section 9). ``make handoff``
builds every view of both grades from the committed sources and copies them into
``build/handoff/1050`` and ``build/handoff/1100``, each with one folder for
each level and one for the partition's port budgets. ``MANIFEST.txt`` in each
grade's folder holds the sha256 sum of every other file of that grade.
``make handoff-grade`` builds one grade, the 1.05 GHz grade by default and the
1.10 GHz grade with ``GRADE=1100``. The views that the flow generates are not committed,
so the manifest's checksums identify the build that a set of views came from.
How the views are hooked up is described in *Kohuhu-RSE Integration Notes*.


1 Build
=======

``make handoff-grade`` depends on ``views-partition``, the top's routed
database and the top's LEF of its grade, so it runs every flow stage whose
inputs have changed. The steps are listed below for the 1.05 GHz grade. The
1.10 GHz grade builds in ``build/rse_partition_1100`` and
``build/kohuhu_rse_1100`` and copies into ``build/handoff/1100``.

#. ``make views-partition`` takes the partition to ``8_final``, writes its LEF
   and its Liberty views at SS, TT and FF from ``8_final``, each in a session of
   its own (``flow/abstract.tcl``), and copies them with the partition's
   netlist, SPEF, GDS and SDC files into ``build/rse_partition/views``.
#. The top is taken to ``8_final`` (``make final-top``), and its GDS is streamed
   with the partition's GDS in place (``flow/gds.py``).
#. The top's LEF is written from its ``8_final`` database by
   ``flow/abstract_top.tcl``. No other target depends on it.
#. ``build/handoff/1050`` is emptied, the views are copied in, and
   ``MANIFEST.txt`` is written. The target ends with the line ``handoff: N
   files in build/handoff/1050``, where N is 20 for the set of section 2.
   The 1.10 GHz grade's set holds 22 files: its mode files are
   ``rse_partition_1100.func.sdc``, ``rse_partition_1100.shift.sdc``,
   ``kohuhu_rse_1100.func.sdc`` and ``kohuhu_rse_1100.shift.sdc``, and the
   partition's folder and the budgets folder also hold
   ``rse_partition_1100.budgets.sdc``, with ``rse_partition_1100.toml`` in
   place of ``rse_partition.toml``.

The SDC files, ``signoff/rse_partition.toml`` and ``doc/budgets.rst`` are
copied from the repository as they stand.


2 Views
=======

Every file of ``build/handoff/1050`` is listed below with its level, the make
target that builds it, its corner or mode and the check that reads it. The
1.10 GHz grade's files are read by the same checks run with ``GRADE=1100``
and by ``signoff/rse_partition_1100.toml`` and ``signoff/kohuhu_rse_1100.toml``. A view that no
check reads is marked none. The table names the checks and not their results,
which are kept in the run records.

+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| File in ``build/handoff``                    | Level     | Target               | Corner or mode    | Checked by                                   |
+==============================================+===========+======================+===================+==============================================+
| ``rse_partition/rse_partition.lef``          | partition | ``views-partition``  | n/a               | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (``[[macro]]`` lef), ``make ir-spread``      |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition_ss.lib``       | partition | ``views-partition``  | SS, 0.63 V, 100 C | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (``[[macro]]`` lib, slow)                    |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition_tt.lib``       | partition | ``views-partition``  | TT, 0.70 V, 25 C  | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (``[[macro]]`` lib, typical)                 |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition_ff.lib``       | partition | ``views-partition``  | FF, 0.77 V, 0 C   | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (``[[macro]]`` lib, fast)                    |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition.v``            | partition | ``views-partition``  | n/a               | ``make flat-timing``, ``make scan-shift``,   |
|                                              |           |                      |                   | ``make fourstate-netlist``                   |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition.spef``         | partition | ``views-partition``  | one extraction,   | ``make flat-timing``                         |
|                                              |           |                      | read at SS and FF |                                              |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition.gds``          | partition | ``views-partition``  | n/a               | ``signoff run signoff/rse_partition.toml``   |
|                                              |           |                      |                   | (drc, lvs),                                  |
|                                              |           |                      |                   | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (``[[macro]]`` gds)                          |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition.shared.sdc``   | partition | ``views-partition``  | ``func`` and      | ``signoff run signoff/rse_partition.toml``   |
|                                              |           |                      | ``shift``         | (both modes)                                 |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition.func.sdc``     | partition | ``views-partition``  | ``func``          | ``signoff run signoff/rse_partition.toml``   |
|                                              |           |                      |                   | (mode ``func``)                              |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``rse_partition/rse_partition.shift.sdc``    | partition | ``views-partition``  | ``shift``         | ``signoff run signoff/rse_partition.toml``   |
|                                              |           |                      |                   | (mode ``shift``)                             |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``kohuhu_rse/kohuhu_rse.gds``                | top       | ``final-top``        | n/a               | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (drc, lvs)                                   |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``kohuhu_rse/kohuhu_rse.lef``                | top       | ``handoff``          | n/a               | none                                         |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``kohuhu_rse/kohuhu_rse.v``                  | top       | ``final-top``        | n/a               | ``make flat-timing``, ``make scan-shift``,   |
|                                              |           |                      |                   | ``make fourstate-netlist``                   |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``kohuhu_rse/kohuhu_rse.spef``               | top       | ``final-top``        | one extraction,   | ``make flat-timing``                         |
|                                              |           |                      | read at SS and FF |                                              |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``kohuhu_rse/kohuhu_rse.shared.sdc``         | top       | ``handoff``          | ``func`` and      | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      | ``shift``         | (both modes), ``make flat-timing``           |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``kohuhu_rse/kohuhu_rse.func.sdc``           | top       | ``handoff``          | ``func``          | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (mode ``func``), ``make flat-timing``        |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``kohuhu_rse/kohuhu_rse.shift.sdc``          | top       | ``handoff``          | ``shift``         | ``signoff run signoff/kohuhu_rse.toml``      |
|                                              |           |                      |                   | (mode ``shift``)                             |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``budgets/rse_partition.shared.sdc``         | partition | ``handoff``          | ``func`` and      | ``make rebudget-check``,                     |
|                                              |           |                      | ``shift``         | ``tests/flat/rebudget_selftest.sh``          |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``budgets/rse_partition.toml``               | partition | ``handoff``          | n/a               | ``make rebudget-check``,                     |
|                                              |           |                      |                   | ``tests/flat/rebudget_selftest.sh``,         |
|                                              |           |                      |                   | ``signoff run signoff/rse_partition.toml``   |
|                                              |           |                      |                   | (its configuration)                          |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+
| ``budgets/budgets.rst``                      | partition | ``handoff``          | n/a               | none                                         |
+----------------------------------------------+-----------+----------------------+-------------------+----------------------------------------------+

Sign-off and the own checks read the files at their build paths
(``build/rse_partition/abstract``, ``build/rse_partition/8_final.*``,
``build/kohuhu_rse/8_final.*``, ``constraints/`` and ``signoff/``), not the
copies. ``make handoff`` copies them unchanged, so a copy is the file that a
check read only when no stage has been rebuilt since that check ran.

Sign-off of each level reads its ``8_final`` database, its GDS and its
synthesized netlist. It writes its own final netlist from the database and runs
its own extraction, so the netlist and SPEF views are read by the own checks
only. ``make flat-timing`` (``flow/flat_timing.tcl``) reads both netlists, both
SPEFs and ``constraints/kohuhu_rse.func.sdc``, and ``make scan-shift`` and
``make fourstate-netlist`` simulate both routed netlists.

``make rebudget-check`` runs ``flow/rebudget.py --check`` on the committed
excerpt of run 017's flat timing reports (``tests/cases/rebudget_run017_ss.txt``
and ``rebudget_run017_ff.txt``), and fails unless the budget blocks of
``constraints/rse_partition.shared.sdc`` and ``signoff/rse_partition.toml``
are exactly what the script derives from them. It makes the same comparison
for the 1.10 GHz grade on run 024's excerpt
(``tests/cases/rebudget_run024_ss.txt`` and ``_ff.txt``) with
``constraints/rse_partition_1100.budgets.sdc`` and
``signoff/rse_partition_1100.toml``.
``tests/flat/rebudget_selftest.sh``, which ``make ci`` runs, makes the same
comparison and also expects the script to refuse broken copies of the excerpt.
Neither reads ``doc/budgets.rst``. ``budgets/rse_partition.shared.sdc`` is the
same file as ``rse_partition/rse_partition.shared.sdc``.


3 Use of the views
==================

The points below apply when the views are read outside the project's flow.

* The SDC files are read from the project root. Each mode file sets
  ``rse_mode`` and sources its shared file by its path under ``constraints/``,
  and each shared file sources ``/opt/signoff/sdc.tcl`` for
  ``at_mean_arrival``, the mean clock arrival from which the port budgets
  count.
* The variables ``rse_flow`` and ``rse_timing_model`` must be left unset.
  ``rse_flow`` replaces the case analysis of ``scan_en`` with a false path, and
  ``rse_timing_model`` drops the BUFx4 drive at the partition's inputs.
* Every input pin of the partition's Liberty views other than ``clk`` carries a
  ``max_transition`` of 80 ps (*Kohuhu-RSE Integration Notes*, section 3.4).
* The ``fakeram_256x64`` cell is empty in both GDS files, because the kit has
  an abstract of the macro and no layout (*Kohuhu-RSE Integration Notes*,
  section 6).
* The SPEF of each level comes from one extraction and is read at every corner,
  because the kit has one set of extraction rules.


4 Manifest
==========

``MANIFEST.txt`` lists the sha256 sum and the path of every other file in
``build/handoff``, relative to that folder and sorted by path. A received set is
checked against it with ``sha256sum -c MANIFEST.txt`` in that folder. The
manifest is not committed, and two sets hold the same views only when their
manifests are equal.
