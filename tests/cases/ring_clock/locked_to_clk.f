+test=commands
+seed=1
+period_ns=0.8
+ring_period_ps=4000
