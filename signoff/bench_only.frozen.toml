# No [frozen] table: read in its place by runs of the bench alone, before the
# ECO has written the layout's own
