# No ECO is applied to this level.
