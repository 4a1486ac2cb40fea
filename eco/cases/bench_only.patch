# Bad input of eco/apply.sh: touches the bench only, so the patched RTL equals rtl/
--- a/tb/hop_ring_model.sv
+++ b/tb/hop_ring_model.sv
@@ -662,3 +662,4 @@
   endfunction
 
 endmodule
+// note
