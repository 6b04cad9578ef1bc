# Every repair buffer and inverter becomes a hold cell, at the largest size of its kind.
s/\brebuffer\([0-9][0-9]*\)\b/hold0\1/g
/^ *- hold[0-9]* BUF/s/ BUFx[0-9a-z]*_ASAP7_75t_\([RL]\) / BUFx24_ASAP7_75t_\1 /
/^ *- hold[0-9]* INV/s/ INVx[0-9a-z]*_ASAP7_75t_\([RL]\) / INVx13_ASAP7_75t_\1 /
