===============================================
r25: release 1.1 timed at 0.832 ns (trial)
===============================================

Before any change for the 1.2 GHz grade, sign-off's timing judged the release 1.1 layout (the
routed DEF of run r22, sha256 b7925d3b) with the constraints at a clk_core period of 0.832 ns.
The constraints take the period from ``CORE_PERIOD_PS`` (commit 5dd5c8c), which
``signoff/fvp_1g2.toml`` sets to 832 and ``signoff/fvp.toml`` to 1000::

  signoff run signoff/fvp_1g2.toml --only timing -j 6 --out build/signoff/r25
  signoff run signoff/fvp.toml --only timing -j 6 --out build/signoff/r25-1g0

The first gave::

  FAIL  slack        68 of 72 items passed
    fail setup/func/SS: -0.10353 ns, u_fit_array.z_local[2]$_DFF_P_/QN to
      u_fit_array.g_lane[0].u_fit_lane.product_3[26]$_DFF_P_/D; 391 of 16827 endpoints miss, by 17.83 ns in all
    fail output_setup/func/SS: -0.085852 ns, u_core_reset_sync.stage2$_DFF_PN0_/QN to res_tvalid;
      2 of 192 endpoints miss, by 0.1453 ns in all
    (bist at SS the same, 390 endpoints)
  figures: period_ns=0.832 setup_slack_ns=-0.10353 hold_slack_ns=0.005823
  SIGNOFF FAIL fvp_1g2 (not signed off): 7 passed; failed: slack

The parasitics, electrical, corners, constrained, clocks, exceptions and sdc checks passed. TT,
FF and every hold check passed. The second run, at 1.0 ns through the same variable, passed all
eight timing checks with release 1.1's own figures (setup +64.5 ps, hold +5.8 ps), so the
period variable changes nothing at the requirements' grade.

Failing endpoints
=================

The endpoints below fail setup at SS in func, grouped by the unit of the endpoint and of the
startpoint (all in path group clk_core). Bist has the same list except the color macro's write
enable. The counts come from sign-off's endpoint table (``timing/func/SS/sta.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 10 12 14

   * - Check
     - Endpoint unit
     - Startpoint unit
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - setup
     - fit lanes 0 to 2
     - ``u_fit_array`` (``z_local``)
     - 23
     - -103.5
     - -899.0
   * - setup
     - fit lanes 0 to 3
     - the same lane
     - 116
     - -90.9
     - -6,309.4
   * - setup
     - ``u_sharpness``
     - ``u_sharpness``
     - 61
     - -93.8
     - -2,140.7
   * - output setup
     - ``res_tvalid``
     - ``u_core_reset_sync``
     - 1
     - -85.9
     - -85.9
   * - setup
     - fit lanes 0, 2, 3
     - ``u_state_update``
     - 4
     - -83.1
     - -182.5
   * - setup
     - ``u_result_out``
     - ``res_tready``
     - 164
     - -72.7
     - -8,030.6
   * - output setup
     - ``pix_tready``
     - ``u_core_reset_sync``
     - 1
     - -59.4
     - -59.4
   * - setup
     - ``u_result_out``
     - ``u_cmd_cdc``
     - 5
     - -50.0
     - -125.9
   * - setup
     - fit lanes, ``u_sequencer``, ``u_mbist``
     - ``u_core_reset_sync``
     - 15
     - -28.0
     - -111.2
   * - setup
     - ``u_fit_array``
     - ``u_sequencer``
     - 2
     - -15.7
     - -27.5
   * - setup
     - ``u_color_delay`` (macro ``wen_in``, func only)
     - ``u_cmd_cdc``
     - 1
     - -2.4
     - -2.4

Worst paths
===========

The worst path of each group was reported again on the same parasitics and split by
``scripts/path_digest.py`` (wire counts buffers, inverters and nets, logic the rest).

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 10 10

   * - Startpoint
     - Endpoint
     - Slack (ps)
     - Wire (ps)
     - Logic (ps)
   * - ``u_fit_array.z_local[2]``
     - lane 0 ``product_3[26]``
     - -103.5
     - 40.7
     - 810.4
   * - ``u_sharpness.col_last_1``
     - ``u_sharpness.laplacian[2][5][9]``
     - -93.8
     - 80.2
     - 792.7
   * - ``u_state_update.old_state[192]``
     - lane 3 ``coarse_1[7]``
     - -83.1
     - 163.5
     - 675.9
   * - ``res_tready``
     - ``u_result_out.res_tlast``
     - -72.7
     - 180.0
     - 76.3
   * - ``u_cmd_cdc.dst_valid``
     - ``u_result_out.fit_room``
     - -50.0
     - 330.8
     - 460.1
   * - ``u_core_reset_sync.stage2``
     - lane 3 clock gate enable
     - -28.0
     - 455.9
     - 191.4
   * - ``u_sequencer.z_step[1]``
     - ``u_fit_array.z_times_3[15]``
     - -15.7
     - 108.6
     - 660.3

What changes
============

The list decides the changes of release 1.2, each of which names this run as its reason:

* Fit lanes: more stages of less logic, a copy of ``z_local`` and its multiples in each lane, and
  the lane's first stage split from the state word's register.
* Sharpness filter: the laplacian stage (row-end multiplexers, two differences, magnitudes and
  their sum in one stage) rebalanced with the 3x3 sum stage, without a further filter step.
* Result output: ``res_tready`` to the pointer and count registers only, through a two-entry
  output buffer, and the command crossing's clear of the credit made short.
* Stream ports: a reset stage beside each port's pins (DR-15), in place of the synchronizer's
  output crossing the die to ``res_tvalid`` and ``pix_tready``.
* The reset distribution from ``u_core_reset_sync`` is wire, which setup repair left alone in
  release 1.1 (the distribution was barred from setup repair while the flow timed hold on the
  reset pin in one merged mode). The flow's timing by mode removes that reason.

The architecture's table named the fit lanes, the ``z_local`` broadcast, ``res_tready`` and the
reset path to ``res_tvalid``. It did not name the sharpness filter, the state word into the
lanes' first stage or the command crossing into the credit, which this run found.
