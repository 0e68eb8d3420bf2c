Release 1.2 of the top: a sweep that is dropped while energies are in the
energy stage's pipeline clears their three valid bits, so that none of them
reaches the sweep sum or the kept list of the next lane's sweep (RXEQ
interface specification, Search engine). The released layout was built from
rtl/ as it stands; make drop-rtl applies this patch to a copy in
build/drop_rtl, which the ECO of the top (flow/rxeq/drop_eco.sh) and its
sign-off configuration read. Apply with patch -p1 from the project's root.

--- a/rtl/rxeq_search.sv
+++ b/rtl/rxeq_search.sv
@@ -367,6 +367,12 @@
         bus_valid <= 1'b0;
         bus_lock <= 1'b0;
         select_valid <= 1'b0;
+        // Energies still in the pipeline belong to the dropped sweep: the
+        // next lane can be selected at the next edge, and its sweep sum and
+        // kept list would take them.
+        energy_valid_a <= 1'b0;
+        energy_valid_b <= 1'b0;
+        energy_valid_c <= 1'b0;
         if (drop_waits) begin
           state <= DROP;
           outstanding <= 1'b1;
