# SHA-256 of the GDS of release 1.1 (commit 9baca99, tag v1.1), the start block of the metal-only ECO
09c6fe892fd003c96a4148c93ad067b3abf466d1b3b1a72eb942a7da5bab7f4e  heliotrope_sce.gds
