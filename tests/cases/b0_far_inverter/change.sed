s/{spare_g13_invx2_5}/{spare_g26_invx2_5}/g
