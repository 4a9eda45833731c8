# Hobby-LL base level

# The base level takes the stage settings as they stand.
