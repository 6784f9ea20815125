6de869234c2dbf64c85dba64727e1268f4515421ffbc0c4a1f8df657f8946535  bgs_slice/final.def
952b48299ce31d02592fb2ad6f88cf243e0fa7c5ad243e0942eeeeecfc71743b  bgs_slice/final.gds
52c14d64f258f538fac48b1b1a38f72f9ff18d8e5535f3f80ff10c89c1ae54db  kaunas_bgs/final.def
ff9f27b301fbceb9e2854b55bf4467848deab3e87662e1246ede033c5b030324  kaunas_bgs/final.gds
