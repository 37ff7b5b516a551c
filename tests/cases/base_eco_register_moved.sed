# moves the candidate register, a cell that the change list does not place, one site to the east, so the splice check must stop
s/^\(    - u_cand\.candidate_valid\$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( \)1075680 /\11076160 /
