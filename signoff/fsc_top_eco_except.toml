# Written by scripts/eco_patch.py (make eco-frozen): the new registers,
# which join the leaves of the clock tree, and the cells that the patch
# sweeps out of the signed-off top.
[frozen]
except = [
    "u_config_regs.hold_weak$_DFFE_PP_",
    "u_config_regs.weak_held*$_DFFE_PP_",
    "u_seed_out.seed_held$_DFF_P_",
    "_18864_",
    "_18872_",
    "_18878_",
    "_18884_",
    "_18890_",
    "_18897_",
    "_18904_",
    "_18911_",
    "_18917_",
    "_18923_",
    "_18930_",
    "_18937_",
    "_18944_",
    "_18949_",
    "_18955_",
    "_18960_",
    "_19034_",
    "rebuffer2303",
    "rebuffer2378",
    "rebuffer2626",
    "rebuffer2657",
    "rebuffer2663",
    "rebuffer2702",
    "rebuffer6941",
    "_18858_",
    "_18861_",
    "_18870_",
    "_18871_",
    "_18877_",
    "_18883_",
    "_18889_",
    "_18896_",
    "_18903_",
    "_18910_",
    "_18916_",
    "_18922_",
    "_18929_",
    "_18936_",
    "_18943_",
    "_18948_",
    "_18954_",
    "_18959_",
    "_19033_",
    "_19426_",
    "rebuffer2701",
    "_18867_",
    "_18874_",
    "_18876_",
    "_18880_",
    "_18882_",
    "_18886_",
    "_18888_",
    "_18894_",
    "_18902_",
    "_18909_",
    "_18913_",
    "_18915_",
    "_18919_",
    "_18921_",
    "_18928_",
    "_18935_",
    "_18942_",
    "_18946_",
    "_18952_",
    "_18953_",
    "_18957_",
    "_19029_",
    "_19032_",
    "_19425_",
    "_18857_",
    "_18914_",
    "_18920_",
    "_18951_",
]
