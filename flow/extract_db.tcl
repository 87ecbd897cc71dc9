# Extraction of one routed database at the slow and fast extraction corners,
# in a session of its own: extract_parasitics rewrites the wires in memory in
# a form that the detailed router then refuses (DRT-1010, non-orthogonal
# wire), so a session that routes again must not extract.
# EXTRACT_DB is the database, EXTRACT_PREFIX the path prefix of the SPEF files.
source flow/setup.tcl
source flow/extract.tcl
read_db $::env(EXTRACT_DB)
read_sdc flow/dsrx_func.sdc
extract_corners $::env(EXTRACT_PREFIX)
