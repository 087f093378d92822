// Bit 0 of word 5 stuck at 1 in every macro, so BIST must read a fail for all 30
+macro_fault=all
