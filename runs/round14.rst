Detailed routing threads (run probe14)
======================================

route-phys13d needed the machine's whole memory at eight threads, so we
tried the router at fourteen on the same global-routed database (route-phys13,
commit 579ce75's RTL) to learn whether its memory grows with the thread
count. The run was stopped after 14 minutes, in iteration 0.

.. list-table::
   :header-rows: 1

   * - Point of iteration 0
     - Eight threads (route-phys13d)
     - Fourteen threads (probe14)
   * - 20% of the work
     - 7:43, 38.8 GB
     - 3:40, 39.5 GB
   * - 30% of the work
     - 11:58
     - 6:12

Pin access took about 8 minutes. The memory stays the same within 2%, and
the time falls almost in proportion, so the route stage keeps twelve
threads and the stage's time-out goes from three to six hours, which a
whole route of the full design at twelve threads is expected to need. The
end of the route at fourteen threads was not measured.
