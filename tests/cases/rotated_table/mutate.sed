/ RM_IHPSG13_1P_512x64_c2_bm_bist / s/ ) N / ) S /
