# Placement of the routed pna_compact DEF that release 1.4 released: make's rebuild of commit 27ce19f, judged
# by compact-signoff-2. Written by scripts/placement_digest.
instances 128287
sha256 858662342b9e60aad2da06a08caeac4dbbdacdbc50a5755df8992ba7945c7555
