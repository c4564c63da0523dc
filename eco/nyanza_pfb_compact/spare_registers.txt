# The RTL register of each used spare flop. Written by scripts/eco_clip_map.py; do not edit.
spare_g04_sdfrbpq_0     u_fir.out_clipped
spare_g38_sdfrbpq_0     u_host.u_regs.clipped
