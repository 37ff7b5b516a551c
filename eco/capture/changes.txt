# Capture mend on the base's final database, in order.
# place INSTANCE CELL X Y ORIENTATION puts a new cell with its lower left
# corner at X Y (um) on fill cells, which are removed.
#
# The mended candidate register takes pixel_framed[6] into its enable term.
# In the base the register's D comes from and2 _065046_ (net _022765_), so a
# new and2 between that net and D adds the term, on the fill cells beside
# the register in its own row.
place eco_candidate_framed sg13g2_and2_1 1068.48 1806.84 N
connect eco_candidate_framed A _022765_
connect eco_candidate_framed B u_cand.pixel_framed[6]
connect eco_candidate_framed X eco_candidate_valid_next
connect u_cand.candidate_valid$_DFF_PP0_ D eco_candidate_valid_next
