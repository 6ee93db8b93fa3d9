# from the MERGE_WAYS = 3 synthesis: 12,543 um2 of cells with scan flops at 48% plus 9,550 um2 of macros, 1.5:1 die
export DIE_AREA = 0 0 234.09 156.06
export CORE_AREA = 1.08 1.08 233.01 154.98
