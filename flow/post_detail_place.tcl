# Supplies after placement

# Connect the supply pins of the cells that placement added
global_connect
