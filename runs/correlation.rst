Timing correlation against sign-off
===================================

``olm_slice`` is closed for the 1.0 GHz grade (1000 ps) on the layout flow's own
timer, so that timer has to read the same slacks as sign-off. This record compares
the two on the final database of release 1.1, finds the cause of every difference,
and gives the grade a setting that removes it.

Method
------

``scripts/correlate_timing.tcl`` runs in a router session on the release's
``6_final.odb``. As set up by default, it times the database exactly as the flow's
final report does (slow and fast corners in one session, the written SDC, the
platform RC and ``flow/layer_rc.tcl``, propagated clocks, the router's extraction
with the platform's rules). It then times the 20 worst setup endpoints of sign-off
at SS and its 20 worst hold endpoints at FF, both in mode func, and prints each
slack beside sign-off's from ``timing/func/{SS,FF}/sta.tsv``. A positive difference
means the flow is optimistic. Each run changes one factor only, set by a
``CORR_*`` variable. You can run all of them with ``make correlation`` (the factor
tables land in ``build/correlation``), and the setting alone with
``make correlation-grade``. To use a release database from another build, set
``CORR_RELEASE``, ``CORR_SIGNOFF`` and ``KIT_DIR``.

The baseline session reproduces the final report exactly: +20.15 ps worst setup
and +15.50 ps worst hold, against +60.09 ps and +14.67 ps at sign-off.

Cause
-----

The parasitics account for the whole difference. With sign-off's own SPEF read
into the same session, and nothing else changed, every one of the 40 endpoints is
within 0.4 ps of sign-off. The router's extraction reads 85.9 pF in total on the
same wires and rules where OpenRCX reads 79.9 pF (7.6% more), while the total
resistance differs by under 2%. On the ECO's reply path
(``u_config.reply_word_q[7]``), whose nets carry 8 to 13% more capacitance, this
costs 47 ps of setup slack. On the SRAM read paths the cost is 3 to 12 ps. The
extra capacitance slows the data paths, so it makes hold up to 0.85 ps optimistic.

Every other factor moves the flow's slack, but it moves sign-off's by the same
amount because both read identical derates, latencies and exceptions, so it adds
nothing to the difference. The table gives the flow's slack at three endpoints for
each change.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Run (one change against the flow)
     - ``fifo_fill[3]`` setup
     - ``reply_word_q[7]`` setup
     - ``queue_entry[3][7]`` hold
     - Part of the difference
   * - Flow, as the final report
     - 56.64
     - 20.15
     - 15.50
     -
   * - Sign-off's SPEF read in
     - 60.10
     - 67.41
     - 14.69
     - all of it
   * - Sign-off's via cut resistances before extraction
     - 56.64
     - 20.15
     - 15.50
     - none, the router's extraction ignores them
   * - Derates off (5% OCV)
     - 120.61
     - 81.32
     - 19.55
     - none, the same in both
   * - SRAM derate at the design's 5%
     - 67.54
     - 20.15
     - 15.50
     - none, the same in both
   * - Reconvergence pessimism kept
     - 22.56
     - -3.37
     - -4.24
     - none, both remove it
   * - Ideal clocks
     - 57.56
     - 32.23
     - 22.45
     - none, both propagate
   * - Modes func and shift as scenes, as in the ECO
     - 56.64
     - 20.15
     - 15.50
     - 0.00 ps
   * - One corner a session (slow, then fast)
     - 56.64
     - 20.15
     - 15.50
     - 0.00 ps
   * - Sign-off's timing (sign-off run, for reference)
     - 60.09
     - 67.31
     - 14.67
     -

The worst hold in mode shift is the same endpoint,
``g_bank[6].u_bank.queue_entry[3][7]$_DFFE_PP_/SI``, at +14.67 ps at FF in both
modes (``timing/shift/FF/sta.tsv``). The +49.5 ps figure is the worst hold at SS.

Setting for the grade
---------------------

Set ``CORRELATED_RC=1`` for the grade's runs. The routed database is then written
as a DEF and extracted with OpenRCX by ``flow/extract_views.tcl`` with the
platform's via resistances, exactly as sign-off extracts it, and the SPEF is read
back into the session (``flow/correlated_rc.tcl``). The ECO (``flow/eco.tcl``) and
the final report (through ``flow/layer_rc.tcl``) both use it, and the ECO repairs
setup to +1 ps rather than 0 ps. The extraction command comes from
``CORRELATED_RC_EXTRACT``, which ``tools/correlation.mk`` sets. When
``CORRELATED_RC`` is unset, both scripts run the same commands as before, so
releases 1.0 and 1.1 are unchanged. A session of the final report's steps on the
1.1 database reads +20.15 ps and +15.50 ps with the variable unset, and +60.10 ps
and +14.69 ps with it set.

With the setting on, the flow reads within +0.11 ps and -0.39 ps of sign-off at
every one of the 40 endpoints. That residual is the two timers' own difference on
one SPEF, and the ECO's 1 ps setup target and 10 ps hold margin cover it.
``make correlation-grade`` fails if any endpoint is more than 0.5 ps optimistic.

Setup at SS, mode func, slacks in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 10 12 12

   * - Endpoint
     - Sign-off
     - Flow
     - Difference
     - Setting on
     - Difference
   * - ``g_bank[2].u_bank.fifo_fill[3]$_SDFFE_PP0P_/D``
     - 60.09
     - 56.64
     - -3.45
     - 60.10
     - +0.01
   * - ``g_bank[6].u_bank.result_entry[45]$_DFFE_PP_/D``
     - 60.12
     - 49.57
     - -10.55
     - 60.15
     - +0.03
   * - ``g_bank[2].u_bank.fifo_fill[1]$_SDFFE_PP0P_/D``
     - 60.51
     - 56.80
     - -3.71
     - 60.52
     - +0.01
   * - ``g_bank[2].u_bank.fifo_fill[2]$_SDFFE_PP0P_/D``
     - 61.70
     - 57.90
     - -3.80
     - 61.72
     - +0.02
   * - ``g_bank[6].u_bank.result_entry[43]$_DFFE_PP_/D``
     - 64.94
     - 55.32
     - -9.62
     - 64.98
     - +0.04
   * - ``g_bank[6].u_bank.result_entry[44]$_DFFE_PP_/D``
     - 66.12
     - 56.34
     - -9.78
     - 66.15
     - +0.03
   * - ``g_bank[6].u_bank.result_entry[40]$_DFFE_PP_/D``
     - 66.33
     - 56.75
     - -9.58
     - 66.36
     - +0.03
   * - ``g_bank[6].u_bank.result_entry[32]$_DFFE_PP_/D``
     - 66.99
     - 55.75
     - -11.24
     - 67.01
     - +0.02
   * - ``g_bank[6].u_bank.result_entry[37]$_DFFE_PP_/D``
     - 67.10
     - 56.84
     - -10.26
     - 67.13
     - +0.02
   * - ``g_bank[6].u_bank.result_entry[46]$_DFFE_PP_/D``
     - 67.11
     - 56.96
     - -10.15
     - 67.14
     - +0.03
   * - ``u_config.reply_word_q[7]$_SDFFE_PP0P_/D``
     - 67.31
     - 20.15
     - -47.16
     - 67.41
     - +0.11
   * - ``g_bank[2].u_bank.result_entry[120]$_DFFE_PP_/D``
     - 67.85
     - 59.86
     - -7.99
     - 67.54
     - -0.31
   * - ``g_bank[6].u_bank.result_entry[35]$_DFFE_PP_/D``
     - 72.35
     - 61.53
     - -10.82
     - 72.35
     - -0.00
   * - ``g_bank[2].u_bank.fifo_write_pointer[0]$_SDFF_PP0_/D``
     - 72.58
     - 69.26
     - -3.31
     - 72.59
     - +0.02
   * - ``g_bank[6].u_bank.result_entry[47]$_DFFE_PP_/D``
     - 74.66
     - 64.81
     - -9.85
     - 74.70
     - +0.03
   * - ``g_bank[2].u_bank.fifo_write_pointer[1]$_SDFF_PP0_/D``
     - 75.19
     - 71.64
     - -3.56
     - 75.21
     - +0.02
   * - ``u_config.reply_word_q[19]$_SDFFE_PP0P_/D``
     - 75.76
     - 33.56
     - -42.21
     - 75.37
     - -0.39
   * - ``g_bank[6].u_bank.result_entry[42]$_DFFE_PP_/D``
     - 76.38
     - 66.07
     - -10.31
     - 76.41
     - +0.03
   * - ``g_bank[2].u_bank.result_entry[126]$_DFFE_PP_/D``
     - 76.50
     - 67.79
     - -8.71
     - 76.51
     - +0.00
   * - ``g_bank[6].u_bank.result_entry[50]$_DFFE_PP_/D``
     - 79.99
     - 67.71
     - -12.28
     - 80.00
     - +0.01

Hold at FF, mode func, slacks in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 10 12 12

   * - Endpoint
     - Sign-off
     - Flow
     - Difference
     - Setting on
     - Difference
   * - ``g_bank[6].u_bank.queue_entry[3][7]$_DFFE_PP_/SI``
     - 14.67
     - 15.50
     - +0.83
     - 14.69
     - +0.02
   * - ``u_gnt_xbar.gnt_data_q[113]$_SDFFE_PP0P_/SI``
     - 15.43
     - 15.63
     - +0.20
     - 15.45
     - +0.02
   * - ``g_bank[6].u_bank.queue_entry[4][53]$_DFFE_PP_/SI``
     - 16.50
     - 16.49
     - -0.01
     - 16.52
     - +0.02
   * - ``u_gnt_xbar.gnt_data_q[46]$_SDFFE_PP0P_/SI``
     - 16.76
     - 16.91
     - +0.15
     - 16.79
     - +0.03
   * - ``u_gnt_xbar.gnt_data_q[50]$_SDFFE_PP0P_/SI``
     - 16.80
     - 16.81
     - +0.01
     - 16.81
     - +0.01
   * - ``g_bank[3].u_bank.queue_entry[6][8]$_DFFE_PP_/SI``
     - 16.98
     - 17.77
     - +0.79
     - 16.97
     - -0.01
   * - ``g_bank[7].u_bank.queue_entry[7][16]$_DFFE_PP_/SI``
     - 17.01
     - 17.33
     - +0.32
     - 17.03
     - +0.02
   * - ``g_bank[6].u_bank.queue_entry[6][7]$_DFFE_PP_/SI``
     - 17.24
     - 17.58
     - +0.34
     - 17.25
     - +0.02
   * - ``g_bank[7].u_bank.queue_entry[2][44]$_DFFE_PP_/SI``
     - 17.34
     - 17.74
     - +0.40
     - 17.36
     - +0.02
   * - ``u_config.protocol_count[14]$_SDFF_PP0_/SI``
     - 17.35
     - 18.12
     - +0.77
     - 17.31
     - -0.04
   * - ``g_bank[7].u_bank.queue_entry[5][22]$_DFFE_PP_/SI``
     - 17.44
     - 17.66
     - +0.22
     - 17.42
     - -0.01
   * - ``g_bank[1].u_bank.queue_entry[4][21]$_DFFE_PP_/SI``
     - 17.49
     - 17.58
     - +0.10
     - 17.49
     - +0.00
   * - ``g_bank[3].u_bank.queue_entry[1][54]$_DFFE_PP_/SI``
     - 17.49
     - 18.34
     - +0.85
     - 17.47
     - -0.02
   * - ``g_port[0].u_port.entry_data[1][43]$_DFFE_PP_/SI``
     - 17.55
     - 17.83
     - +0.28
     - 17.56
     - +0.01
   * - ``g_bank[7].u_bank.modify_op[19]$_DFFE_PP_/SI``
     - 17.59
     - 17.63
     - +0.04
     - 17.60
     - +0.01
   * - ``g_bank[3].u_bank.queue_entry[1][32]$_DFFE_PP_/SI``
     - 17.68
     - 18.35
     - +0.67
     - 17.67
     - -0.01
   * - ``g_bank[1].u_bank.modify_op[3]$_DFFE_PP_/SI``
     - 17.69
     - 18.04
     - +0.36
     - 17.73
     - +0.04
   * - ``g_bank[1].u_bank.queue_entry[4][14]$_DFFE_PP_/SI``
     - 17.73
     - 18.52
     - +0.80
     - 17.77
     - +0.04
   * - ``g_bank[7].u_bank.queue_entry[6][38]$_DFFE_PP_/SI``
     - 17.81
     - 18.02
     - +0.21
     - 17.81
     - +0.00
   * - ``g_bank[6].u_bank.queue_entry[3][44]$_DFFE_PP_/SI``
     - 17.96
     - 18.32
     - +0.36
     - 17.99
     - +0.03

Estimates
---------

Closure before routing is judged on estimates, so they were timed on the same
database too. With ``estimate_parasitics -placement`` and the platform RC, setup
ranges from 65 ps optimistic (``reply_word_q[7]``, +132.17 ps against +67.31 ps)
to 50 ps pessimistic, and hold is up to 3.5 ps optimistic. After
``global_route`` with ``estimate_parasitics -global_routing``, setup is 20 to
54 ps pessimistic and hold is up to 2.6 ps optimistic. The setting does not
change either estimate.

Failure check
-------------

``make correlation-case`` runs the script on two bad inputs and passes only if
both fail. A missing SPEF stops it with
``correlate: FAIL, SPEF of corner slow '.../missing.spef' cannot be read``. A
sign-off table in which one endpoint has been renamed to
``g_bank[2].u_bank.fifo_fill[9]`` stops it with
``correlate: FAIL, endpoint ... matches 0 pins``. The script also fails on a
missing database, Liberty or SDC file, on a sign-off table with fewer than 20
slacks of a kind, and on an endpoint with no path in its scene.

Not checked
-----------

* The ECO and the final report were not rerun with the setting through the make
  flow. The final report's steps were run in a session of their own, and the ECO's
  changed lines were read but not run.
* Repair after the clock tree still times on the placement estimate, which the
  setting leaves as it is. The placement estimate is up to 65 ps optimistic on
  setup and 3.5 ps on hold, so the grade has no correlated estimate yet.
* Only mode func at SS and FF was compared endpoint by endpoint. TT was not
  compared, and mode shift only by its worst hold.
* The flow's Liberty is the restricted kit and sign-off's is the full platform
  set. They were not compared cell by cell, but the residual of at most 0.4 ps
  with sign-off's SPEF leaves no room for a difference on the 40 paths.

Releases 1.0 and 1.1 after the change
-------------------------------------

With ``CORRELATED_RC`` unset, ``flow/eco.tcl`` and ``flow/layer_rc.tcl`` run the
same commands as before. Their content stamps changed, so ``make final eco-final``
redid the 1.0 ECO and final stages and the 1.1 repair and final stages. Both final
DEFs came out equal, line for line apart from the header, to the ones that the
release-1.1 run built from a clean checkout, and the final reports read +49.58 ps
(1.0) and +20.15 ps (1.1) as before.

On the grade's layouts
----------------------

With ``CORRELATED_RC=1`` the grade's flow read the same slacks as sign-off within
a few ps on both layouts that sign-off timed (Release 2.0 runs):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, flow
     - Setup at SS, sign-off
     - Hold at FF, flow
     - Hold at FF, sign-off
   * - g1000-0
     - +57.68 (ECO stage)
     - +57.97
     - +11.81
     - +11.78
   * - g1000-2
     - +59.66 (ECO stage), +61.47 (final report)
     - +62.69
     - +12.11
     - +12.09

The flow stays on the pessimistic side on setup, by 0.3 to 3.0 ps. On hold it
reads within 0.03 ps of sign-off, 0.02 ps optimistic on g1000-2, which the
flow's hold margin of 10 ps covers many times over. Repair
behind the clock tree still times on the placement estimate, which the setting
does not change, and the grade covers its optimism with a setup margin there
(Release 2.0 runs, g1000-1).
