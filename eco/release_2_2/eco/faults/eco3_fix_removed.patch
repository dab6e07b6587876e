deliberate test bug: release 2.1's group table logic, with the hold taken out, so that a table write to the
bank of the running step 2 takes effect at once. Apply with patch -p1 from the project root; the tables run of
the bench must fail (its table_window parts).

--- a/build/eco3/src/rtl/cfd.sv
+++ b/build/eco3/src/rtl/cfd.sv
@@ -233,12 +233,12 @@
   end
 
   // Group table
-  assign table_ready = !table_read && !table_hold;
+  assign table_ready = !table_read;
 
   sram_128x64 u_group_table (
     .clk        (clk_free),
     .test_enable (test_enable),
-    .enable     (table_read || (table_write && !table_hold)),
+    .enable     (table_read || table_write),
     .write      (!table_read),
     .address    (table_read ? {table_bank, scan_group} : table_address),
     .write_data (table_data),
