s/{spare_g5_invx2_5}/{spare_g22_invx2_5}/g
