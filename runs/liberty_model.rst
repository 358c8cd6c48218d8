Hand-off timing model: failing case and arcs between outputs
============================================================

``make check-liberty`` times 20 port paths on the final layout with its
SPEF and through each corner's hand-off Liberty model, one corner a
session, and fails when a slack differs by more than
``LIBERTY_TOLERANCE_PS``. On the compact of release 1.4 (run 69's layout,
run 70's checks) the slow model read the setup of ``tcp_lkp_valid`` 6.0 ps
better than the layout, and the check's failing case, which moved that
same arc by 6 ps, cancelled the error and passed. The runs below mend the
failing case, search every port of every level for the same fault, and
carry the missing figure into the models. They were made on commits
8dada38, 8f085af and 682f9f5, on the final layouts already built in
``build/flow/results/asap7/tellin_cpe/{base,eco,metal,compact,1ghz}``, in
``build/checks/liberty_work``. No layout or final DEF was changed.

Levels and their model checks
-----------------------------

=========== ================== ============= ==================================
Level       ``check-liberty``  Tolerance     ``check-liberty-negative``
=========== ================== ============= ==================================
base        not run            none          not run (no hand-off views)
eco         run                none, no OCV  not run
metal       run                none, no OCV  not run
compact     run                5 ps, 5% OCV  run
grade       run                5 ps, 5% OCV  run
=========== ================== ============= ==================================

The released levels set neither ``LIBERTY_TOLERANCE_PS`` nor
``LIBERTY_DERATE_PCT``, so their check fails only on a port path missing
from one view. Their settings stay as released.

Failing case
------------

The case now runs the check once on the unmoved models and reads the slow
setup rows of the inputs. It takes the input whose model error is
smallest and moves its setup arc by 6 ps the way that error leans (toward
an optimistic model where the error is zero or positive), so the model's
own error can only add to the move. The case passes only when the check
fails at 5 ps, the moved row is over the tolerance at its expected error
to within 0.2 ps, and no other row is newly over.

=============================== ======================================== ===========================================
Level and views                 Former case (``tcp_lkp_valid``, +6 ps)    New case
=============================== ======================================== ===========================================
compact, run 69's models        check passed, row at 0.0 ps: FAIL         ``clk_reg_en`` -6 ps, row at 6.0 ps: PASS
compact, models of 682f9f5      not run                                   ``clk_reg_en`` -6 ps, row at 6.0 ps: PASS
grade, committed models         check failed, row at -6.0 ps: PASS        ``clk_reg_en`` -6 ps, row at 6.0 ps: PASS
=============================== ======================================== ===========================================

.. code-block:: text

   PASS liberty_ports_negative: clk_reg_en setup_rising: 16 table rows moved by -6 ps, unmoved model error +0.0 ps; slow clk_reg_en max 1162.8 1168.8 6.0 over
   PASS liberty_ports_negative: clk_reg_en setup_rising: 16 table rows moved by -6 ps, unmoved model error +0.0 ps; slow clk_reg_en max 1175.3 1181.3 6.0 over

The first line is the compact's, the second the grade's.

Search for arcs between outputs
-------------------------------

In the kit's SS, TT and FF libraries only two cells time one output from
another: ``FAx1`` and ``HAxp5``, each with a ``CON`` to ``SN`` arc, in all
four Vt flavours (the kit's Liberty files read by a script of the work
folder). ``make liberty-arc-search`` (``flow/checks/liberty_arcs.tcl``
and ``liberty_arcs.py``) times every port but ``clk``, ``rst_n`` and
``csr_rst_n`` under the model check's constraints, setup and hold, at the
three corners, once on the layout and once through the model. On the
layout it names the first place where the worst path leaves a cell by one
output and goes on from another output of the same cell. It writes one row
a port, corner and check to ``liberty_arcs.txt`` in the level's
``CHECKS_DIR``, with a summary. It records and does not judge, and it fails
when a view is missing or a session or its report does not finish
(``make liberty-arc-search-negative``, seen to pass on the compact: a
missing model and a slack with a decimal comma both failed).
``make liberty-arc-search-levels`` runs it on the five levels under 5% OCV.
The base level hands off no views, so its three models are written for the
search into its checks folder by the released block's hand-off rule. The whole
run took 98 s. A new level runs it with its own variables, for example
``$(MAKE) liberty-arc-search $(WIDE_VIEWS)``, where ``WIDE_VIEWS`` sets
``HANDOFF_DIR``, ``HANDOFF_RESULTS``, ``CHECKS_DIR`` and
``LIBERTY_DERATE_PCT=5``.

Each level has 1,525 ports. On every level 1,394 are timed in both views,
``scan_en`` and ``test_mode`` have paths on the layout only (the functional
constraints hold them constant in the models), and 129 tied or unused bits
have no path in either. The error is the model's slack less the layout's,
positive where the model is optimistic.

========== ======= ========== =================== ========== ==================
Level      Corner  Setup:     Setup error         Hold:      Hold error
                   arc paths  (ps)                arc paths  (ps)
========== ======= ========== =================== ========== ==================
base       SS      0          -1.02 to +0.14      0          -0.01 to +0.01
base       TT      0          -0.60 to +0.07      0          -0.01 to +0.01
base       FF      0          -0.43 to +0.05      0          -0.01 to +0.01
eco        SS      0          -1.01 to +0.14      0          -0.01 to +0.01
eco        TT      0          -0.59 to +0.08      0          -0.01 to +0.01
eco        FF      0          -0.42 to +0.05      0          -0.01 to +0.01
metal      SS      0          -1.01 to +0.14      0          -0.01 to +0.01
metal      TT      0          -0.59 to +0.07      0          -0.01 to +0.01
metal      FF      0          -0.42 to +0.05      0          -0.01 to +0.01
compact    SS      1          -1.30 to +6.00      0          -0.04 to +0.01
compact    TT      1          -1.02 to +3.13      0          -0.03 to +0.01
compact    FF      1          -0.91 to +1.35      0          -0.08 to +0.01
grade      SS      0          -0.75 to +0.01      0          -0.09 to +0.00
grade      TT      0          -0.88 to +0.01      0          -0.07 to +0.01
grade      FF      0          -0.54 to +0.01      0          -0.04 to +0.01
========== ======= ========== =================== ========== ==================

The compact rows are those of run 69's models. The one worst path through
such an arc, on any level, corner or check, is the compact's setup path from
``tcp_lkp_valid``, through ``FAx1_ASAP7_75t_L`` instance ``_087868_``:

======= ============ =========== ========== ============ ============
Corner  Layout (ps)  Run 69's    Error      Models of    Error
                     model (ps)  (ps)       682f9f5 (ps) (ps)
======= ============ =========== ========== ============ ============
SS      1,057.76     1,063.76    +6.00      1,057.76     0.00
TT      1,096.09     1,099.22    +3.13      1,096.09     0.00
FF      1,116.04     1,117.39    +1.35      1,116.04     0.00
======= ============ =========== ========== ============ ============

Elsewhere every optimistic error is 0.14 ps or less, at ``csr_bready`` and
``csr_rready`` setup on the 900 MHz layouts. The pessimistic ends of the
setup ranges are output ports (``tcp_rsp_data`` bits), whose model
clock-to-output is up to 1.3 ps longer than the layout's. The hold errors
are within 0.09 ps.

Cause and fix
-------------

The model writer leaves the full adder's ``CON`` to ``SN`` arc out, and with
that arc disabled the layout reads the model's figure exactly. The view
script (``flow/scripts/handoff_views.tcl``) now times every port after the
model is written, under the functional constraints of that corner. For
each port whose worst path takes an arc between two outputs of one cell it
disables such arcs until the worst path takes none, and moves the port's
arc in the written model by the slack lost to them: setup and hold arcs
for inputs, the clock-to-output delay for the setup of outputs. The move is
a constant over each table, exact at the layout's own slews. It stops with
an error if the arc to move is not in the model.

``make handoff-compact`` wrote the compact's views again from run 69's
layout (54 s). The view logs read:

.. code-block:: text

   model: tcp_lkp_valid max takes _087868_ CON to SN
   model: tcp_lkp_valid max setup_rising moved by 6.00 ps in 16 table rows
   model: tcp_lkp_valid max setup_rising moved by 3.13 ps in 16 table rows
   model: tcp_lkp_valid max setup_rising moved by 1.35 ps in 16 table rows

Only the 16 setup rows of ``tcp_lkp_valid`` changed in each model. The
LEF abstract and both SDC files are byte for byte those of run 69. The
grade's and the metal revision's slow models, written again by the changed
script into the work folder, are byte for byte the released ones, as no
worst path of theirs takes such an arc (apart from the header line that
``make`` writes).

======================= ================================== ==================================
Compact, 5 ps, 5% OCV   Run 69's models                    Models of commit 682f9f5
======================= ================================== ==================================
``check-liberty``       FAIL, 6.0 ps, 1 over               PASS, 1.0 ps, 0 over
search, worst optimism  +6.00 ps (SS, ``tcp_lkp_valid``)   +0.02 ps (SS, ``csr_bready``)
======================= ================================== ==================================

.. code-block:: text

   PASS liberty_ports: largest difference 1.0 ps over 40 port checks a corner, 0 over the 5 ps tolerance

Not checked
-----------

An output whose shortest path takes such an arc would need a shorter
clock-to-output arc for hold than for setup, which the model's one arc
cannot give. The script prints such an output and leaves its model
unchanged. None was found. The wide level has no layout yet and was not searched. The
sign-off command was not run on the new compact models.
