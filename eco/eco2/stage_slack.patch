--- a/tests/stage_slack/stage_slack.tcl
+++ b/tests/stage_slack/stage_slack.tcl
@@ -83,6 +83,7 @@
   {^core_control\.cfg_}                                   settings "settings in use"
   {^(core_control|stream_in)\.}                           other "core control, stream framing and virtual beats"
   {^ahb_regs\.}                                           other "AHB-Lite registers and event capture (hclk)"
+  {^spare_16_flop_0$}                                     other "AHB-Lite registers and event capture (hclk)"
   {reset_sync\.}                                          other "reset synchronizers"
 }
 
@@ -101,7 +102,8 @@
 
 # WORST SLACK BY STAGE
 # Flops are judged at D, the SRAMs at every input pin and the clock gates at ENA.
-# Spare flops have their clock tied low by a tie cell and belong to no stage. They are counted apart.
+# Spare flops have their clock tied low by a tie cell and belong to no stage. They are counted apart. The spare flop
+# that holds DONE_OVERRUN keeps its spare name and is an hclk register.
 proc clock_tied_low {inst} {
   set net [[$inst findITerm CLK] getNet]
   if {$net eq "NULL"} {
