# sha256 of release 1.1's final DEF of each revision, from run 028 (commit 38cd4e0)
b36d9344f867063a45c70d841648e76f08226f595f4f0778202d7d81a1734d5f wagtail
364cb522c17b8c7b88e8305b1945ca15957c2b6de9e3ce4004e8a391def7d6d9 wagtail_shrink
