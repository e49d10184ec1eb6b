# bank port registers
# Every bank has its own port-A and port-B registers in the channel beside its
# pins. Yosys would merge the equal port-A registers of the eight banks into
# one set, so they are kept.
setattr -set keep 1 sts_bank*/t:$*dff*
