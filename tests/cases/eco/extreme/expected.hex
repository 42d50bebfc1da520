00020001001f70a0
00020002001f70a0
00020003001f70a0
00020011001f70a0
00020012001f70a0
00020013001f70a0
00020101001fc000
00020102001fc000
00020103001fc000
00020111001fc000
00020112001fc000
00020113001fc000
003d0000ffe26c00
003d000cffe1e866
003d000dffe453f8
003d000effe463e8
003d000fffe3d775
003d0010ffe2ba93
003d001cffe1ac00
003d0100ffe22000
003d010dffe40bf0
003d010effe41be0
003d010fffe38c70
003d0110ffe26d90
