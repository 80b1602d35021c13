--- constraints/swb.sdc
+++ constraints/swb.sdc
@@ -42,9 +42,10 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
 
-# The IQ SRAMs' Liberty gives the A_DOUT limit in farads in a picofarad library, so sign-off holds
-# those pins to this design limit instead. It is the smallest limit of the kit's cells and tightens
-# none of them.
+# design limit, the smallest of the kit's cells
+# The IQ SRAMs' A_DOUT pins keep their own limit of 0.064 pF, where their delay and transition
+# tables end. The kit's Liberty states it as 6.4e-14 in a picofarad library, so the flow and
+# sign-off read copies that give it as 0.064.
 set_max_capacitance 0.3 [current_design]
 
 source /opt/signoff/sdc.tcl
--- constraints/swb_part.sdc
+++ constraints/swb_part.sdc
@@ -28,9 +28,10 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
 
-# The banks' Liberty gives the A_DOUT limit in farads in a picofarad library, so sign-off holds
-# those pins to this design limit instead. It is the smallest limit of the kit's cells and tightens
-# none of them.
+# design limit, the smallest of the kit's cells
+# The banks' A_DOUT pins keep their own limit of 0.064 pF, where their delay and transition
+# tables end. The kit's Liberty states it as 6.4e-14 in a picofarad library, so the flow and
+# sign-off read copies that give it as 0.064.
 set_max_capacitance 0.3 [current_design]
 
 # test mode
