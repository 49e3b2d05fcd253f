Runs
====

Each row is one flow or sign-off run that decided something. The record of a run
(its tool lines, the diagnosis and the fix that followed) is the ``.rst`` file
named in the last column. Slack is at the slow corner (SS, 0.63 V, 100 C) unless
the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
