# Deliberate test fault: the Metal4 obstruction is split by a 1 um gap at x = 1000 um, away from every pin
/^    LAYER Metal4 ;$/{n;s/^     RECT  0\.000 0\.000 1972\.800 1334\.340 ;$/     RECT  0.000 0.000 1000.000 1334.340 ;\n     RECT  1001.000 0.000 1972.800 1334.340 ;/}
