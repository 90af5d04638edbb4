Runs
====

The table ``runs.csv`` lists each run of the place and route flow that decided something. WNS, TNS and
hold are the flow's own figures at the slow and fast corners together, in ps, after the stage reached
(synthesis figures are the synthesis estimate). Overflow is from global routing, router DRC is the
detailed router's count, and cell area leaves out taps and fill. Sign-off figures are in the record of
the run that made them.

Records
-------

.. toctree::
   :glob:

   *
