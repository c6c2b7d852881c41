Runs
====

Each run that settled a question of the flow has a record in this folder, named by its step and subject. A record gives
the cause, the change and the figures before and after, with lines from the reports, and says what failed or went
unchecked. The table lists the records in the order in which they were made.

.. list-table::
   :header-rows: 1

   * - record
     - step
     - subject
     - result
   * - ``synth_first_count.rst``
     - synthesis
     - cell count and slack at 8 and 4 lanes, first full RTL
     - 188,516 and 115,772 cells against the planned 82,000 and 54,000; the layout estimate misses 680 ps by 105 ps
