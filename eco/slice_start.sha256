6de869234c2dbf64c85dba64727e1268f4515421ffbc0c4a1f8df657f8946535  bgs_slice/final.def
952b48299ce31d02592fb2ad6f88cf243e0fa7c5ad243e0942eeeeecfc71743b  bgs_slice/final.gds
b826768a25abd26cbb31aae9e0c40777224bfe5710c6c8b02eea64fc1f918f1a  kaunas_bgs_eco/final.def
f52d0607e5b5fdcc63e728eb7b306b9a972d9f9c7e8b0ddb0c039999ca2053d4  kaunas_bgs_eco/final.gds
