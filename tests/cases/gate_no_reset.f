// rst_n stays high from time 0, so the reset check must find unknown outputs
+no_reset
