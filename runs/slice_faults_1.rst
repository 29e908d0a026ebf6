Slice faults 1: the pane-combine loop's forwarding and issue rules
============================  =====================  ===========  ====================================
Fault                         First run that failed  Runs failed  First report
============================  =====================  ===========  ====================================
``slice_forward_distance_1``  ``workload``           10 of 11     unexpected record, slot 0, pane 0
``slice_forward_distance_2``  ``workload``           9 of 11      unexpected record, slot 55, pane 0
``slice_forward_distance_3``  ``workload``           5 of 11      unexpected record, slot 0, pane 0
``slice_forward_distance_4``  ``workload``           6 of 11      unexpected record, slot 32, pane 0
``slice_step_wait_totals``    ``same_key``           8 of 11      E3 age assertion in the RTL
``slice_step_wait_front``     ``same_key``           7 of 11      unexpected record, slot 40, pane 467
``slice_pending_steps``       ``workload``           11 of 11     unexpected record, slot 0, pane 1
============================  =====================  ===========  ====================================

Every fault was caught by the existing runs, so no case was added for them. The ``same_key`` case
sends one key at distances 1 to 5 and events right behind their key's step, and ``lag`` sends
events to slots two and three closes behind, which is where the wait of a second step matters.

The totals fault is first caught by the RTL's own check that the age read in E1 is still current
in E3, not by the testbench's comparison of records. Its ``windows`` and ``reuse`` runs fail on
records, so the testbench catches it without that assertion too.

The faults were not run again after the ``reuse_tag`` case was added (see run record Surviving
mutants of the slice testbench). That case only adds a run, so each fault still fails the runs
listed above.
