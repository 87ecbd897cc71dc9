# Synthesis hook on the elaborated RTL, before ORFS synthesis (SYNTH_CANONICALIZE_TCL).
# It keeps the flip-flops as the RTL has them, so that the sign-off check rtl
# can pair each one with its RTL register.

# read_slang takes every unpacked array as a memory. Where every port of a
# memory covers several words, synthesis joins the words (opt_mem_widen): the
# flip-flops of u_chien.u_odd came out as term[0][0..63] where the RTL has
# term[0..7][0..7]. Mapped here, each word is a register of its own, named as
# in the RTL. Memories without a write port are ROMs, mapped later as before.
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i

# Synthesis merges flip-flops with the same inputs. For the pairs below, the
# check rtl found no partner for the merged RTL register and failed all that it
# feeds. The two of each pair are equal only after a reset or their first
# load, so both are kept:
# u_cwsync seq and cw_seq1 (both load seq1, both reset to 0);
# u_mgmt address[0] and data[0][31:16], which load frame octets 16 to 19 in
# the same cycle as timestamp;
# u_fcs expected_q bits 18 and 27, and 22 and 28, which have equal tables.
setattr -set keep 1 {dsrx_cwsync$*/w:seq} {dsrx_cwsync$*/w:cw_seq1} %u {%ci1:+[Q]} {t:*} %i
setattr -set keep 1 {dsrx_mgmt$*/w:address[0]} {dsrx_mgmt$*/w:data[0]} {dsrx_mgmt$*/w:timestamp} %u %u {%ci1:+[Q]} {t:*} %i

# The table lookup in front of expected_q would become a ROM, which takes the
# flip-flop into its read port and gives it back without the keep attribute.
# As multiplexers, the lookup stays in front of the flip-flop.
bmuxmap {dsrx_crc32_fcs$*/w:expected} {%co1:+[A]} {t:$bmux} %i
setattr -set keep 1 {dsrx_crc32_fcs$*/w:expected_q} {%ci1:+[Q]} {t:*} %i
select -list a:keep
