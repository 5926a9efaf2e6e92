/^ OAI21x1_ASAP7_75t_L [^ ]* (/{
    :statement
    /;$/!{
        N
        b statement
    }
    /\.Y(b0_word_bit1));$/s/^ OAI21x1_ASAP7_75t_L / OA21x2_ASAP7_75t_L /
}
