s/{spare_g16_invx2_5}/{spare_g6_invx2_16}/g
