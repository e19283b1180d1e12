Base grade rebuilt at 6bd268d
=============================

The base grade's layouts from the tree at commit ``6bd268d``, which changes files that both grades use since the release: the gated clock leaves inside their registers' region, the timing views on the final extraction, the constraints' grade switch (no change to the base's figures) and the RTL's update order assertions (synthesis byte-identical).
A scratch build, not a sign-off run: ``make flow-pipe flow-top FLOW_THREADS=8`` then ``make flat-timing`` in a fresh clone with an empty build folder.

.. code-block:: text

   lpm_pipe   final timing SS setup +12.6 ps, FF hold +5.6 ps; 22,725 cells (as release 1.0)
   lpm_top    final timing SS setup +35.8 ps, FF hold +5.4 ps; 23,409 cells (release 23,812); 134 gated leaf drivers moved
   flat       PASS in all four sessions; func SS worst +18.7 ps (memory read, estimate), FF hold worst +5.4 ps (top registers)
   port groups at SS: update 592.3 of 660, scan_in 525.6 of 620, flags 651.8 of 700 ps

* The top's layout moved, so the base grade's record (``runs/signoff.csv``) must be renewed by a closure run (``make signoff``, ``--record``) before its next release run.
