# Registers whose fan-in cones the saturation count ECO is meant to change (scripts/eco_cones.py): the patch
# changes only nbic_cdc, whose instance is u_cdc. Every other register must keep release 1.2's cone.
u_cdc.*
