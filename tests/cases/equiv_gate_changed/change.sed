/^ AND2x2_ASAP7_75t_L [^ ]* (/{
    N
    N
    /\.Y(cfg_sts_valid))/s/^ AND2x2_ASAP7_75t_L / OR2x2_ASAP7_75t_L /
}
