# Placement rows

# Cut the rows at the macros and drop the short pieces left in narrow gaps, which no supply strap reaches.
cut_rows -row_min_width 40.0
