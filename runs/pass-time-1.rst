Pass time at both revisions' periods
====================================

Run on 2026-12-29 at commit ``6c865be``, on the RTL alone (no layout was
on the machine, and none was built). The workload run now plays its three
dwells at the run's ``core_clk`` period, then the late-echo dwell (every cell
of gates 112 to 127 above threshold, echo limit 255) again at 7.407 ns and
at 7.143 ns, and prints the longest pass of all as ``FIGURE pass_cycles``
(Bubaque-IRX testbench, section Checks).

Sign-off bench runs
-------------------

``signoff run signoff/irx_top.toml --only design,bench --record`` and the
same with ``-D rev=rev140``: both PARTIAL, design and bench passed (16 of 16
bench items), and each wrote its three figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - rev135
     - rev140
   * - ``bench_pass_cycles`` (locked goal, at most 16,000)
     - 14,651
     - 14,651
   * - ``bench_pass_cycles_135mhz`` (rev135's goal)
     - 14,392
     - 14,392
   * - ``bench_pass_cycles_140mhz`` (rev140's goal)
     - 14,651
     - 14,651

The workload's passes, from the bench log of either run::

    report 1: 1152 words, pass 8405 core cycles at 7.407 ns
    report 2: 1152 words, pass 14392 core cycles at 7.407 ns
    core_clk period 7.407 ns from 4605150.0 ns
    report 3: 1152 words, pass 8405 core cycles at 7.407 ns
    core_clk period 7.143 ns from 5673450.0 ns
    report 4: 1152 words, pass 14392 core cycles at 7.407 ns
    report 5: 1152 words, pass 14651 core cycles at 7.143 ns

``signoff run signoff/irx_top.toml -D rev=rev140 --only design,bench,goals``
judged ``bench_pass_cycles`` and ``bench_pass_cycles_140mhz`` at 14,651
against at most 16,000 (both pass); its other four goals (die area, period
and the cells-changed figures) need the layout's figures and ended in
errors, as a run on the RTL alone must.

The power check's workload
--------------------------

Each revision's power check now runs the workload with ``+period_passes=0``,
which ends the run at the first period change. Run with the sign-off's bench
binary, ``+test=workload +period_passes=0 +period_ns=7.407`` printed the
same three lines of the sign-off's probe as the workload run of the commit
before (``c734974``)::

    SIGNOFF clock core_clk 7.408000 621780
    SIGNOFF clock io_clk 50.000000 92122
    SIGNOFF reset 4605750.000 4606150.000

and its stimulus up to that point is the earlier workload's, entry for
entry. The power check itself was not run: it needs the final netlist and
its extraction.

The check failing
-----------------

``make pass_time_bad`` runs the workload with ``+max_pass_cycles=14500``,
between the worst-case pass at the two periods. It passed: the bench failed
on ``pass took 14651 core cycles at 7.143 ns`` and on nothing else.
