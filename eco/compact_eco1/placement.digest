# Placement of the routed pna_compact DEF that release 1.4 hands off with the reset mends: make's build of the
# committed sources, judged by its sign-off run of this commit's records. Written by scripts/placement_digest.
instances 128915
sha256 b95946ea7afc66af4c9f76f8f46b75cbc03e5981c640337612b30b5db3ea4c07
