# from the MERGE_WAYS = 3 synthesis: 12,234 um2 of cells with scan flops at 48% plus 9,550 um2 of macros, 1.5:1 die
export DIE_AREA = 0 0 232.47 154.98
export CORE_AREA = 1.08 1.08 231.39 153.9
