# Supply pins of repair buffers
# Cells added by repair_design come without supply connections, so the global rules are applied again.
global_connect
