# Digests of release 1.1's routed layout (build/pnr/final.def and final.gds), from a clean
# clone of commit 7a86b31 with an empty build folder, by flow/layout_digest.py
def c27db4d6b615fd7bef9bcf50291b0698b9cd71b85d0886f72ac3f637696aee70
gds 5e771a8c7e88afe8818b4886cebd59c47512e0c6e4745e37dcd30c75b52fe251
