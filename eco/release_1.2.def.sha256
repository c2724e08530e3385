# SHA-256 of the DEF that write_def gives for release 1.2's final database (trackers1_eco/6_final.odb), routed
# on 10 threads; two builds from empty folders, of a766175 and of 0b3c646, gave this digest
f8fbfdea09fb61775f7ad7645719f46e059c94d911d0da3e0e47bb2aba4de9fa
