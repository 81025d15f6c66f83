# SHA-256 of the GDS of release 1.4 (commit 2de78a6, tag v1.4), the start block of the metal-only ECO
d133b68ec3cc5630f4029b0585259fba5348acd9f6fed5e047cb1c704311ac16  heliotrope_sce.gds
